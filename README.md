# Arakan-RBB

Arakan-RBB is the receive baseband of a four-port UHF RFID reader in IHP
SG13G2 at a 128 MHz core clock. Each port partition (rx_port, placed four
times) removes DC from its ADC's 12-bit I/Q samples, steers the RF vector
modulator with an LMS leakage canceller, decimates by eight and correlates
against Miller subcarrier templates over 17 frequency and phase hypotheses.
The top (arakan_rbb) combines the ports by maximal-ratio combining, classifies
each Gen2 slot, runs the Q-algorithm scheduler that issues transmit commands,
and keeps an inventory of up to 1,024 EPC records that a host reads over
AHB-Lite.

![Routed arakan_rbb with its four rx_port partitions](runs/arakan_rbb_routed.png)

## Status

Both levels are **signed off** by the sign-off command. One `make signoff`
on a fresh clone of commit 0828c51 (runs Z4 to Z6, runs/signoff_release.rst)
rebuilt both levels to GDS with their views and gave SIGNOFF PASS for
rx_port (30 checks passed) and for arakan_rbb with all four partitions
placed (31 passed), and every one of the project's own checks passed. Its
final DEFs of both levels equal byte for byte those of the earlier make
signoff of commit 592a1b9 (runs Z1 to Z3, runs/signoff_final.rst), so every
layout figure is unchanged. signoff/pending is empty. The release runs of
the same build (R3, R4) also gave SIGNOFF PASS at both levels (release 1.2
below).
The RTL is frozen at commit 8efc9d1; a later RTL change needs a reason from
a report, a review or a failing test.

Closed:

- RTL of both levels at full size (HYPOTHESES = 17), the specification,
  interface, integration notes with the pin order, and the design review
  table (doc/).
- Two self-checking testbenches. The top's has nine runs, with checks of the
  command stream, the Q-algorithm, the slot counts, the report queue and
  each reset alone. The partition's own has ten runs at its pins against the
  reference model (runs/function_closure.rst). Coverage and both mutant
  bars pass at both levels (rx_port 28 of 30 and 19 of 20, top 27 of 30 and
  17 of 20), and the gate-level runs pass from every start (Z4, Z5). Both
  testbenches also pass in the project's simulator, the top's with its
  boundary scoreboards (Z6).
- Flow to GDS at both levels with 0 router violations; DRC, LVS, IR, slack,
  clock and electrical checks pass at both levels (Z4, Z5).
- The partition's grid on Metal5 and TopMetal1 (run K1), the top's reset
  pins timed by recovery arcs of the partition's views, and the flow timed
  on wires scaled to each corner with the kit's via resistances (runs K2 to
  K4).
- The clock structure: six regional gates within 0.167 ns of each other,
  insertion and skew within their targets in every region, all 14 SRAM clock
  offsets within 0.2 to 0.3 ns, every gating check present and positive
  (run Z6, runs/clock_report.txt; the SRAM correction in run K5).
- Hand-off views of both levels (GDS, LEF, Liberty by mode and corner,
  netlist, SPEF by corner, stand-alone SDC by mode), the committed abstracts
  and models in views/, and the model check against flat timing.
- Equivalence of the final netlists with the RTL, the scan shift through all
  25 chains, the four-state reset check, flat timing in every mode and
  corner, and the floorplan and pin order check (Z6).
- CI in 13 minutes on a fresh clone (run C3).

Open, and weaknesses that the runs show:

- align_error (SLOT_STATS[24]) is tested only with the top testbench's
  boundary checks defined (`make boundary-bench`, run in CI and by make
  signoff, run B2), which the sign-off bench does not use, because no
  stimulus at the top's pins can make the ports' window keys differ. The
  sign-off command's coverage and mutant checks therefore do not see it.
- Three of the partition's sampled mutants survive, and no test at its pins
  can reach them: the correlator's 24-bit saturation never acts at W <= 127,
  and pass_bank is unread between an overrun and the next capture.
- Six of the top's sampled mutants survive (run B4): a decimated sample's
  LSB that moves no decision, a record SRAM rule that needs 513 stored tags,
  the combine region's gate held open, an SRAM read on insert that no output
  uses, a bridge error rule applied while idle that rewrites the value held,
  and inv_ports loaded on a slot_valid outside a capture. The last needs a
  reader stop in the one cycle where a slot ends while an insert waits
  behind a clear walk, which no run makes.
- The partition's model gives core_rst_n's recovery 0.200 to 1.133 ns more
  slack than flat timing (the most at shift slow), and the scan inputs and
  adc_valid up to 0.524 ns less hold slack (run Z6). Neither changes a
  verdict. The first is the partition's clock latency, which the model keeps
  inside its recovery arc while the top's bound on the reset counts no
  latency; the second is the top's input budgets, which count from registers
  that the model hides (run M1, doc/integration.rst section 4).
- The flow's stage report of the top read -0.002 ns on scan_out[23] in the
  run that was signed off, against sign-off's met path, because it kept a
  reference register chosen before the routed repair. It was mended after
  the run (f42bffc), and the layouts are unchanged by it.
- A result that transfers on the edge after which the port detects an
  overrun is left out of RESULTS and LAST_RESULT, while the top's crossbar
  keeps it. The Arakan-RBB Interface states this from the RTL, but no run
  makes the case (run B3).
- A run that stops a clock through a reset must start it at least once while
  the reset is low, or the simulator leaves that clock's registers at their
  power-up values (runs/function_closure.rst, run G1).

Two layout choices depart from the plan. The core_clk trunk is a star of
branch buffers from one root rather than an H-tree, because its six ends are
not symmetric. The four record SRAMs are paired by half (records 0 with 2, 1
with 3) instead of EPC 0 with 1 and 2 with 3, because the plan's pairing
overflowed the east column by 13,906 tracks (run T1).

The known limitations of the design (collision rule, preamble, saturation,
full inventory) are listed in the Arakan-RBB Specification, section 14.

## Targets and results

The table below holds the specification's targets against the measured
figures, from the make signoff run of commit 0828c51 (runs Z4 to Z6) unless
the run named says otherwise. Each figure names the run that made it
(runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period | 7.8125 ns | sign-off setup +0.189 ns, hold +0.057 ns at the top | Z5 |
| Setup and hold in func and shift, slow and fast | positive | flat: all eight scenes positive, worst setup +0.201 ns, hold +0.059 ns | Z6 |
| core_clk insertion, all registers | at most 5.1 ns | 2.559 ns | Z6 |
| core_clk skew, overall | at most 0.7 ns | 0.376 ns | Z6 |
| Regional gates' clock arrival spread | at most 0.25 ns | 0.167 ns | Z6 |
| core_clk registers behind a regional gate | at least 90% | 98.8% | Z6 |
| Gating checks, both corners, both modes | all present, positive | 24 of 24, worst setup 3.006 ns, hold 0.619 ns | Z6 |
| SRAM clock ahead of its registers | 0.2 to 0.3 ns | 14 of 14 in, 0.220 to 0.281 ns | Z6 |
| adc_clk insertion and skew | 3.0 ns, 0.5 ns | 0.583 ns, 0.018 ns | Z6 |
| hclk insertion and skew | 4.6 ns, 0.5 ns | 0.529 ns, 0.021 ns | Z6 |
| Plain channels between partitions | at most 40 um | 39.84 um | Z6 |
| Die | 2:1, 62% starting utilization | 3,598.56 x 1,799.28 um, 62.2% over the free core | Z6 |
| Router violations | 0 | 0 at both levels | Z4, Z5 |
| cycles_per_sample | at most 4.00 | 4.00 at both levels | Z4, Z5 (test=workload) |
| dropped_samples | 0 | 0 at both levels | Z4, Z5 (test=workload) |
| Reply end to tx_cmd_valid at 320 kHz | at most 8,000 cycles | 926 cycles | Z5 (test=latency) |
| Cells of rx_port | about 26,500 | 26,287 | Z4 |
| Cells of the top's own logic | about 24,000 | 23,171 | Z5 |
| Coverage, lines and branches | at least 90% | rx_port 99.8% and 98.9%, top 95.9% and 93.2% | R3, Z5 |
| Mutants caught | 85% and 70% | rx_port 93.3% and 95%, top 90% and 85% | Z4, Z5 |
| Setup and hold at sign-off, every mode and corner | positive | rx_port +0.462 / +0.099 ns, top +0.189 / +0.057 ns | Z4, Z5 |
| Static IR drop, per level | at most 1.5% | rx_port 0.052%, top 0.146% | R3, Z5 |
| DRC and LVS | no marker | 0 markers and pass at both levels | Z4, Z5 |
| Power on the sustained workload | (recorded) | rx_port 26.9 mW, top 140.3 mW | Z4, Z5 |
| CI wall time | about 30 minutes | 13 minutes | C3 |

## Release 1.2

Release 1.2 is the hand-off of the layout of release 1.1, unchanged byte for
byte, with the verification added since: the partition's testbench without
its race and with the exact result count, the top's testbench that catches
four more of its sampled mutants, both testbenches in the project's
simulator, and the model check's differences explained (runs M1, B2 to B4).
Its release build is commit 0828c51, rebuilt on a fresh clone (runs Z4 to
Z6, runs/signoff_release.rst). The tag v1.2 marks the commit that adds to
it the records of these runs. The release runs on that build gave SIGNOFF
PASS for rx_port (run R3, 31 checks passed) and for arakan_rbb (run R4, 32
passed). Nothing stands open at the release beyond the weaknesses listed
under Status.

## Release 1.1

Release 1.1 is the hand-off of the layout that runs Z1 and Z2 signed off:
the RTL and testbenches, constraints, flow, the committed views in views/
and the notes in doc/, with the GDS, netlists, parasitics and constraints
that `make views` builds. Its release build is commit 592a1b9, rebuilt on a
fresh clone (runs Z1 to Z3). The tag v1.1 marks the commit that adds to it the
stage report's mend (f42bffc, which changes no layout) and the records of
these runs.

The sign-off command's release runs on the release build gave SIGNOFF PASS
for rx_port (run R1, 31 checks passed) and for arakan_rbb (run R2, 32
passed). Nothing stands open at the release beyond the weaknesses listed
under Status.

## Release 1.0

Release 1.0 was the hand-off of commit f9b4dbe, tagged v1.0. Its release runs
gave SIGNOFF FAIL at both levels (runs V1 and V2, 30 checks passed at each),
on the items then open: the partition's mutants (23 of 30 and 13 of 20,
tested through the top's pins only), the top's gate-level test=canc from two
random starts, and the top's levels check, which asks the partition's run to
pass. Six of its 14 SRAM clock offsets lay outside 0.2 to 0.3 ns (run V3).
Release 1.1 closes all four (runs/signoff_closure.rst for 1.0).

## Building and testing

The test command, which CI runs on a clean checkout, is

    .ci/run

It calls `make ci`: the sign-off command's lock, design, bench, coverage and
mutant checks at both levels beside the flow from synthesis to GDS at full
size, then the flow gate on the last stage, the pictures, `signoff run
--early` on both placed layouts, the equivalence proof of the final netlists
against the RTL beside the floorplan check, and the scan shift and
four-state reset checks, and both testbenches in the project's simulator,
the top's with its boundary scoreboards (`make boundary-bench port-bench`).
Each step's wall time goes to build/ci_times.txt.

The partition's sign-off runs its own testbench (tb/rx_port_tb.sv), and the
top's runs tb/arakan_rbb_tb.sv, in which the partitions stand as RTL. Both
check their outputs against the reference model in tb/model/. The top's
boundary scoreboards of the partitions and the combiner (tb/agents/) are
compiled only with PORT_BOUNDARY_CHECKS defined, since a sign-off bench may
not reach inside the design; `make boundary-bench` runs all nine tests with
them. The sign-off command runs both testbenches in Verilator, and `make
port-bench` runs the partition's in the project's simulator as well.

`make final` builds both levels to GDS and the partition's views under
build/, and `make views` writes the hand-off views of both levels into
build/LEVEL/views/. `make model-check` compares the partition's models with
flat timing at its pins (with MODEL_CHECK_PATHS naming pin groups, such as
u_port0/core_rst_n, it also writes their worst paths in both views whole),
`make pin-order` writes the pin order from the
final layouts, and `make views-commit` copies the abstracts and models into
views/. `make signoff` rebuilds every level, runs the whole sign-off of both
levels with their figures recorded in runs/signoff.csv, and then the
project's own checks. Layout runs repeat exactly at a fixed thread count;
the committed views were written at LAYOUT_THREADS=8, and CI's layouts at
4 threads equalled them (runs C2 and C3).

The project needs the machine's `signoff` command (the sign-off), the tools
listed in tools/README.rst for synthesis, layout, simulation and equivalence,
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD (pictures),
Verilator, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | plan, floorplan and clocking, algorithms, budgets |
| doc/interface.rst | pins, registers, protocols, latencies, pin order |
| doc/integration.rst | notes for chip integration, hand-off views |
| views/README.rst | the committed abstracts and models |
| doc/design_review.rst | review findings and the runs that cover them |
| runs/runs.rst | runs table and run records |
| tools/README.rst | tool versions and which tool runs each step |
