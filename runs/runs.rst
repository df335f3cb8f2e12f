Arakan-RBB Runs
===============

Every run that decided something is listed below, with the stage it reached
and its main figures. Setup and hold are the worst slack over the modes and
corners named in the source column (flow: the stage report at the slow corner
for setup and both corners for hold; sign-off: the sign-off command's slack
check on the routed layout). Overflow is the global router's count of
overflowed tracks, and DRC the router's violations after its last iteration.
Area is the standard-cell area without fill. A dash marks a figure that the
run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 9 7 9 10 6 10 13

   * - Run
     - Level
     - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - arakan_rbb
     - synthesis
     - -2.00 (ideal)
     - -
     - -
     - -
     - -
     - -
     - synthesis_sizing
   * - S3
     - rx_port
     - synthesis
     - -1.04 (ideal)
     - -84.5
     - -
     - -
     - -
     - 402,989
     - synthesis_sizing
   * - S3
     - arakan_rbb
     - synthesis
     - -3.23 (ideal)
     - -337.3
     - -
     - -
     - -
     - 401,667 (own)
     - synthesis_sizing
   * - P1
     - arakan_rbb
     - placement
     - -1.22 (flow)
     - -
     - -
     - -
     - -
     - -
     - first_placement
   * - P3
     - rx_port
     - placement
     - +0.529 (flow)
     - 0
     - -0.373
     - -
     - -
     - 473,489
     - first_placement
   * - P3
     - arakan_rbb
     - placement
     - +0.365 (flow)
     - 0
     - -0.596
     - -
     - -
     - 503,139
     - first_placement
   * - L1
     - rx_port
     - global route
     - -
     - -
     - -
     - 27,943
     - -
     - -
     - layout_partition
   * - L4
     - rx_port
     - GDS
     - +0.698 (sign-off)
     - 0
     - +0.078
     - 50
     - 0
     - 480,509
     - layout_partition
   * - T1
     - arakan_rbb
     - global route
     - -
     - -
     - -
     - 13,906
     - -
     - -
     - layout_top
   * - T2
     - arakan_rbb
     - detailed route
     - -0.443 (sign-off)
     - -
     - +0.012
     - 6,005
     - 0
     - -
     - layout_top
   * - T4
     - arakan_rbb
     - GDS
     - +0.025 (sign-off)
     - 0
     - +0.052
     - 5,382
     - 0
     - 536,186
     - layout_top
   * - F1
     - rx_port
     - GDS
     - +0.507 (flow)
     - 0
     - +0.105
     - -
     - 0
     - 484,793
     - final_checks
   * - F1
     - arakan_rbb
     - GDS
     - +0.464 (flat)
     - 0
     - +0.070
     - -
     - 0
     - 535,063
     - final_checks
   * - X1
     - rx_port
     - sign-off
     - +0.512 (sign-off)
     - 0
     - +0.101
     - -
     - 0
     - 484,793
     - signoff_rx_port
   * - X2
     - arakan_rbb
     - sign-off
     - +0.067 (sign-off)
     - 0
     - +0.063
     - -
     - 0
     - 535,063
     - signoff_top
   * - K1
     - rx_port
     - final
     - +0.499 (flow)
     - 0
     - +0.075
     - 35
     - 0
     - 484,461
     - layout_closure
   * - K2
     - arakan_rbb
     - final
     - +0.478 (sign-off)
     - 0
     - +0.018
     - 4,914
     - 0
     - 532,677
     - layout_closure
   * - K3
     - arakan_rbb
     - final
     - +0.019 (flow)
     - 0
     - +0.062
     - -
     - 2
     - -
     - layout_closure
   * - K4
     - rx_port
     - final
     - +0.536 (sign-off)
     - 0
     - +0.101
     - 114
     - 0
     - 479,375
     - layout_closure
   * - K4
     - arakan_rbb
     - final
     - +0.338 (sign-off)
     - 0
     - +0.072
     - 3,744
     - 0
     - 529,259
     - layout_closure
   * - C1
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time
   * - Y1
     - rx_port
     - sign-off
     - +0.536 (sign-off)
     - 0
     - +0.101
     - -
     - 0
     - 479,375
     - signoff_closure
   * - Y2
     - arakan_rbb
     - sign-off
     - +0.338 (sign-off)
     - 0
     - +0.071
     - -
     - 0
     - 529,259
     - signoff_closure
   * - V1
     - rx_port
     - release
     - +0.444 (sign-off)
     - 0
     - +0.080
     - -
     - 0
     - 483,576
     - signoff_closure
   * - V2
     - arakan_rbb
     - release
     - +0.146 (sign-off)
     - 0
     - +0.074
     - -
     - 0
     - 530,703
     - signoff_closure
   * - V3
     - both
     - own checks
     - +0.102 (flat)
     - 0
     - +0.060
     - -
     - -
     - -
     - signoff_closure
   * - K5
     - rx_port
     - final
     - +0.462 (sign-off)
     - 0
     - +0.099
     - -
     - 0
     - 483,594
     - sram_clock
   * - K5
     - arakan_rbb
     - final
     - +0.189 (sign-off)
     - 0
     - +0.057
     - -
     - 0
     - 532,479
     - sram_clock
   * - B1
     - rx_port
     - testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - function_closure
   * - G1
     - arakan_rbb
     - testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - function_closure
   * - Z1
     - rx_port
     - sign-off
     - +0.462 (sign-off)
     - 0
     - +0.099
     - -
     - 0
     - 483,594
     - signoff_final
   * - Z2
     - arakan_rbb
     - sign-off
     - +0.189 (sign-off)
     - 0
     - +0.057
     - -
     - 0
     - 532,479
     - signoff_final
   * - Z3
     - both
     - own checks
     - +0.201 (flat)
     - 0
     - +0.059
     - -
     - -
     - -
     - signoff_final
   * - C2
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff_final
   * - R1
     - rx_port
     - release
     - +0.462 (sign-off)
     - 0
     - +0.099
     - -
     - 0
     - 483,594
     - signoff_final
   * - R2
     - arakan_rbb
     - release
     - +0.189 (sign-off)
     - 0
     - +0.057
     - -
     - 0
     - 532,479
     - signoff_final
   * - M1
     - arakan_rbb
     - model check, paths
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff_final
   * - B2
     - arakan_rbb
     - boundary bench
     - -
     - -
     - -
     - -
     - -
     - -
     - function_closure
   * - B3
     - rx_port
     - testbench race, exact count
     - -
     - -
     - -
     - -
     - -
     - -
     - function_closure
   * - W1
     - both
     - make signoff
     - +0.189 (sign-off)
     - 0
     - +0.057
     - -
     - 0
     - -
     - signoff_release
   * - Z4
     - rx_port
     - sign-off
     - +0.462 (sign-off)
     - 0
     - +0.099
     - -
     - 0
     - 483,594
     - signoff_release
   * - Z5
     - arakan_rbb
     - sign-off
     - +0.189 (sign-off)
     - 0
     - +0.057
     - -
     - 0
     - 532,479
     - signoff_release
   * - Z6
     - both
     - own checks
     - +0.201 (flat)
     - 0
     - +0.059
     - -
     - -
     - -
     - signoff_release
   * - R3
     - rx_port
     - release
     - +0.462 (sign-off)
     - 0
     - +0.099
     - -
     - 0
     - 483,594
     - signoff_release
   * - R4
     - arakan_rbb
     - release
     - +0.189 (sign-off)
     - 0
     - +0.057
     - -
     - 0
     - 532,479
     - signoff_release
   * - B4
     - arakan_rbb
     - testbench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - function_closure
   * - C3
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff_release
   * - D1
     - arakan_rbb ECO
     - global route
     - -1.966 (flow)
     - -32.06
     - +0.081
     - 5,078
     - -
     - -
     - eco_method
   * - D2
     - arakan_rbb ECO
     - final, not equivalent
     - +0.150 (flow)
     - 0
     - +0.060
     - -
     - 0
     - -
     - eco_method
   * - D3
     - arakan_rbb ECO
     - final, equivalent
     - +0.158 (flow)
     - 0
     - +0.063
     - -
     - 0
     - -
     - eco_method
   * - U1
     - rx_port
     - sign-off
     - +0.462 (sign-off)
     - 0
     - +0.099
     - -
     - 0
     - 483,594
     - signoff_release13
   * - U2
     - arakan_rbb ECO
     - sign-off
     - +0.192 (sign-off)
     - 0
     - +0.061
     - -
     - 0
     - 542,611
     - signoff_release13
   * - U3
     - both
     - own checks
     - +0.204 (flat)
     - 0
     - +0.063
     - -
     - -
     - -
     - signoff_release13
   * - B5
     - arakan_rbb ECO
     - own checks
     - +0.204 (flat)
     - 0
     - +0.063
     - -
     - -
     - -
     - signoff_release13
   * - C4
     - both
     - CI
     - -
     - -
     - -
     - -
     - 0
     - -
     - signoff_release13
   * - C5
     - both
     - CI
     - -
     - -
     - -
     - -
     - 0
     - -
     - signoff_release13
   * - C6
     - both
     - CI
     - -
     - -
     - -
     - -
     - 0
     - -
     - signoff_release13
   * - R5
     - rx_port
     - release
     - +0.462 (sign-off)
     - 0
     - +0.099
     - -
     - 0
     - 483,594
     - signoff_release13
   * - R6
     - arakan_rbb_eco
     - release
     - +0.192 (sign-off)
     - 0
     - +0.061
     - -
     - 0
     - 542,611
     - signoff_release13
   * - P1
     - rx_port
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - power_release13
   * - P2
     - arakan_rbb_eco
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - power_release13
   * - H1
     - rx_port
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - power_release20
   * - H2
     - rx_port
     - sign-off
     - +0.624 (sign-off)
     - 0
     - +0.013
     - -
     - 0
     - 487,299
     - power_release20
   * - H3
     - arakan_rbb
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - power_release20
   * - H4
     - arakan_rbb
     - global route
     - -1.943 (flow)
     - -
     - -
     - -
     - -
     - -
     - power_release20
   * - W1
     - arakan_rbb_eco
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - power_release20
   * - W2
     - arakan_rbb
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - power_release20
   * - Y1
     - rx_port
     - sign-off
     - +0.624 (sign-off)
     - 0
     - +0.013
     - -
     - 0
     - 487,299
     - power_release20
   * - Y2
     - arakan_rbb
     - sign-off
     - +0.178 (sign-off)
     - 0
     - +0.050
     - -
     - 0
     - 537,041
     - power_release20
   * - Y3
     - arakan_rbb
     - final
     - +0.109 (flat)
     - 0
     - +0.016
     - -
     - -
     - -
     - power_release20
   * - R7
     - rx_port
     - release
     - +0.624 (sign-off)
     - 0
     - +0.013
     - -
     - 0
     - 487,299
     - power_release20
   * - N1
     - arakan_rbb
     - clock ECO, branch size
     - +0.112 (flow)
     - 0
     - +0.064
     - -
     - 0
     - -
     - power_release20
   * - N2
     - arakan_rbb
     - clock ECO, branch and tap buffers
     - -
     - -
     - -
     - -
     - 0
     - -
     - power_release20
   * - N3
     - arakan_rbb
     - clock ECO, final
     - +0.112 (flat)
     - 0
     - +0.016
     - -
     - 0
     - -
     - power_release20
   * - Y4
     - rx_port
     - sign-off
     - +0.624 (sign-off)
     - 0
     - +0.013
     - -
     - 0
     - 487,299
     - power_release20
   * - Y5
     - arakan_rbb
     - sign-off
     - +0.182 (sign-off)
     - 0
     - +0.050
     - -
     - 0
     - 537,044
     - power_release20
   * - Y6
     - arakan_rbb
     - final
     - +0.112 (flat)
     - 0
     - +0.016
     - -
     - -
     - -
     - power_release20
   * - W3
     - arakan_rbb
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - power_release20
   * - R8
     - rx_port
     - release
     - +0.624 (sign-off)
     - 0
     - +0.013
     - -
     - 0
     - 487,299
     - power_release20
   * - R9
     - arakan_rbb
     - release
     - +0.182 (sign-off)
     - 0
     - +0.050
     - -
     - 0
     - 537,044
     - power_release20
   * - C7
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time
   * - C8
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time
   * - A1
     - both
     - floorplan use
     - -
     - -
     - -
     - -
     - -
     - 537,044 and 487,299
     - floorplan_release20
   * - J1
     - rx_port
     - GDS
     - +0.256 (flow)
     - 0
     - -0.111
     - 1,458
     - 0
     - 494,546
     - area_release30
   * - J2
     - rx_port
     - GDS
     - -
     - -
     - -
     - -
     - 0
     - -
     - area_release30
   * - J3
     - rx_port
     - GDS
     - +0.327 (flow)
     - 0
     - +0.090
     - -
     - 0
     - 488,618
     - area_release30
   * - J4
     - rx_port
     - GDS
     - +0.340 (flow)
     - 0
     - +0.098
     - -
     - 0
     - 488,734
     - area_release30
   * - J5
     - arakan_rbb
     - GDS
     - +0.184 (flow)
     - 0
     - +0.045
     - -
     - 0
     - -
     - area_release30
   * - J6
     - both
     - clock ECO
     - -
     - -
     - -
     - -
     - -
     - -
     - area_release30
   * - J7
     - rx_port
     - GDS
     - +0.423 (flow)
     - 0
     - +0.101
     - 1,251
     - 0
     - 489,297
     - area_release30
   * - J7
     - arakan_rbb
     - GDS
     - +0.310 (flow)
     - 0
     - +0.038
     - 5,602
     - 0
     - 540,708
     - area_release30
   * - Q1
     - rx_port
     - sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - area_release30
   * - J8
     - rx_port
     - GDS
     - +0.136 (flow)
     - 0
     - +0.096
     - 1,082
     - 0
     - 489,206
     - area_release30
   * - J8
     - arakan_rbb
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - area_release30
   * - J9
     - arakan_rbb
     - GDS
     - +0.182 (flow)
     - 0
     - +0.061
     - 6,028
     - 0
     - 548,079
     - area_release30
   * - J10
     - arakan_rbb
     - GDS
     - +0.164 (flow)
     - 0
     - +0.061
     - 6,028
     - 0
     - 548,257
     - area_release30
   * - A2
     - both
     - floorplan use
     - -
     - -
     - -
     - -
     - -
     - 548,257 and 489,206
     - area_release30
   * - Q2
     - rx_port
     - sign-off
     - +0.266 (sign-off)
     - 0
     - +0.096
     - -
     - 0
     - 489,206
     - area_release30
   * - C9
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - area_release30
   * - Q3
     - rx_port
     - sign-off
     - +0.266 (sign-off)
     - 0
     - +0.096
     - -
     - 0
     - 489,206
     - area_release30
   * - Q4
     - arakan_rbb
     - sign-off
     - -0.073 (sign-off)
     - -0.279
     - -0.028
     - -
     - 0
     - 548,257
     - area_release30
   * - Q5
     - both
     - own checks
     - +0.136 (flat)
     - 0
     - +0.039
     - -
     - -
     - -
     - area_release30
   * - R10
     - rx_port
     - release
     - +0.266 (sign-off)
     - 0
     - +0.096
     - -
     - 0
     - 489,206
     - area_release30
   * - W4
     - arakan_rbb
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - area_release30
   * - J11
     - arakan_rbb
     - GDS
     - +0.438 (flow)
     - 0
     - +0.163
     - 6,028
     - 0
     - 604,427
     - area_release30
   * - S1
     - arakan_rbb
     - sign-off (slack)
     - +0.192 (sign-off)
     - 0
     - +0.058
     - -
     - -
     - 604,427
     - area_release30
   * - S2
     - arakan_rbb
     - sign-off (power)
     - -
     - -
     - -
     - -
     - -
     - -
     - area_release30
   * - C10
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - area_release30
   * - B6
     - both
     - testbenches
     - -
     - -
     - -
     - -
     - -
     - -
     - busy_q_release30
   * - J12
     - both
     - GDS
     - +0.414 (flow, top)
     - 0
     - +0.161
     - -
     - 0
     - -
     - busy_q_release30
   * - E1
     - both
     - sign-off (slack)
     - rx_port +0.648, top +0.177 (sign-off)
     - 0
     - +0.066, +0.079
     - -
     - -
     - -
     - busy_q_release30
   * - J13
     - both
     - GDS
     - +0.446 (flow, top)
     - 0
     - +0.050
     - -
     - 0
     - -
     - busy_q_release30
   * - J14
     - arakan_rbb
     - GDS
     - -
     - -
     - -
     - -
     - 0
     - -
     - busy_q_release30
   * - J15
     - arakan_rbb
     - GDS
     - +0.444 (flow)
     - 0
     - +0.101
     - -
     - 0
     - -
     - busy_q_release30
   * - E2
     - arakan_rbb
     - sign-off (slack)
     - +0.421 (sign-off)
     - 0
     - +0.106
     - -
     - -
     - -
     - busy_q_release30
   * - J16
     - both
     - GDS (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - busy_q_release30
   * - J17
     - rx_port
     - route (failed)
     - -
     - -
     - -
     - -
     - -
     - -
     - busy_q_release30
   * - J18
     - both
     - GDS
     - +0.426 (flow, top)
     - 0
     - +0.188
     - -
     - 0
     - -
     - busy_q_release30
   * - E3
     - both
     - sign-off (slack)
     - rx_port +0.466, top +0.345 (sign-off)
     - 0
     - +0.104, +0.136
     - -
     - -
     - -
     - busy_q_release30
   * - W5
     - arakan_rbb
     - transmit power (J18)
     - -
     - -
     - -
     - -
     - -
     - -
     - busy_q_release30
   * - Q6
     - rx_port
     - sign-off (whole)
     - +0.466 (sign-off)
     - 0
     - +0.104
     - -
     - -
     - -
     - busy_q_release30
   * - Q7
     - arakan_rbb
     - sign-off (whole)
     - +0.345 (sign-off)
     - 0
     - +0.136
     - -
     - 0
     - 591,846
     - busy_q_release30
   * - Q8
     - both
     - own checks (cut by the session's end)
     - -
     - -
     - -
     - -
     - -
     - -
     - busy_q_release30
   * - J19
     - both
     - GDS (make signoff, equal to J18)
     - +0.426 (flow, top)
     - 0
     - +0.188
     - -
     - 0
     - -
     - busy_q_release30
   * - Q9
     - rx_port
     - sign-off (whole)
     - +0.466 (sign-off)
     - 0
     - +0.104
     - -
     - 0
     - 486,927
     - busy_q_release30
   * - Q10
     - arakan_rbb
     - sign-off (whole)
     - +0.345 (sign-off)
     - 0
     - +0.136
     - -
     - 0
     - 591,846
     - busy_q_release30
   * - Q11
     - both
     - own checks
     - +0.367 (flat)
     - 0
     - +0.109
     - -
     - -
     - -
     - busy_q_release30
   * - A3
     - both
     - floorplan use (J18)
     - -
     - -
     - -
     - -
     - -
     - 591,846 and 486,927
     - busy_q_release30
   * - R11
     - rx_port
     - release
     - +0.466 (sign-off)
     - 0
     - +0.104
     - -
     - 0
     - 486,927
     - busy_q_release30
   * - R12
     - arakan_rbb
     - release
     - +0.345 (sign-off)
     - 0
     - +0.136
     - -
     - 0
     - 591,846
     - busy_q_release30
   * - B7
     - arakan_rbb
     - testbenches
     - -
     - -
     - -
     - -
     - -
     - -
     - nak_q
   * - J20
     - arakan_rbb
     - GDS
     - +0.428 (flow)
     - 0
     - +0.183
     - -
     - 0
     - 597,720
     - nak_q
   * - A4
     - arakan_rbb
     - floorplan use (J20)
     - -
     - -
     - -
     - -
     - -
     - 597,720
     - nak_q
   * - J21
     - both
     - GDS (make signoff, equal to J20)
     - +0.428 (flow, top)
     - 0
     - +0.183
     - -
     - 0
     - -
     - nak_q
   * - Q12
     - rx_port
     - sign-off (whole)
     - +0.466 (sign-off)
     - 0
     - +0.104
     - -
     - 0
     - 486,927
     - nak_q
   * - Q13
     - arakan_rbb
     - sign-off (whole)
     - +0.374 (sign-off)
     - 0
     - +0.165
     - -
     - 0
     - 597,720
     - nak_q
   * - Q14
     - both
     - own checks
     - +0.367 (flat)
     - 0
     - +0.109
     - -
     - -
     - -
     - nak_q
   * - Q15
     - both
     - lock
     - -
     - -
     - -
     - -
     - -
     - -
     - nak_q
   * - C11
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time

Hold at placement is before any hold repair, with ideal clocks. Hold was
repaired from the clock tree on.
