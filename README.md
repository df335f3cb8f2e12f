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

The design is **not signed off**. The release build of commit f9b4dbe (both
levels rebuilt to GDS with their views on a fresh clone) was judged by the
sign-off command's release runs V1 (rx_port) and V2 (arakan_rbb), which gave
SIGNOFF FAIL at both levels, failing only on items that stand open below,
and by the project's own checks (run V3), which all passed but the clock
report. A release admits no open item, so a normal run of the same build
would read OPEN where nothing else fails. One `make signoff` on a fresh clone
of commit 03ab94d (runs Y1 and Y2) gave SIGNOFF OPEN for rx_port, on its
mutants alone, and SIGNOFF FAIL for the top, on a scan chain that ended on a
synchronizer (mended since, in 7d5f7aa) and on a gate-level run from two
random starts (listed open below). A second `make signoff` after the mend was
not run. The RTL is frozen at commit 8efc9d1; a later RTL change needs a
reason from a report, a review or a failing test.

Closed:

- RTL of both levels at full size (HYPOTHESES = 17), the specification,
  interface, integration notes with the pin order, and the design review
  table (doc/).
- Self-checking testbench of nine runs, with checks of the command stream,
  the Q-algorithm, the slot counts, the report queue and each reset alone;
  coverage passes at both levels, and the top's mutants meet both bars
  (26 of 30 and 14 of 20).
- Flow to GDS at both levels with 0 router violations; sign-off's slack,
  electrical, clock, grid, IR, DRC and LVS checks pass at both levels (runs
  Y1 and Y2, and V1 and V2 on the release build).
- The partition's grid on Metal5 and TopMetal1 (run K1), the top's reset
  pins timed by recovery arcs of the partition's views, and the flow timed
  on wires scaled to each corner with the kit's via resistances, which took
  the top's sign-off setup slack from +0.067 ns to +0.338 ns (runs K2 to K4)
  and +0.146 ns on the release build.
- Hand-off views of both levels (GDS, LEF, Liberty by mode and corner,
  netlist, SPEF by corner, stand-alone SDC by mode), the committed abstracts
  and models in views/, and the model check against flat timing.
- The clock structure: six regional gates within 0.205 ns of each other,
  insertion and skew within their targets in every region, every gating check
  present and positive (run V3, runs/clock_report.txt).
- Equivalence of the final netlists with the RTL, the scan shift through all
  25 chains, the four-state reset check, flat timing in every mode and
  corner, and the floorplan and pin order check.
- CI in 22 minutes on a fresh clone (run C1).

Open (each stands in signoff/pending with its figure):

- The partition's mutants: 23 of 30 and 13 of 20 against 85% and 70%. The
  partition is tested where it stands in the top, and 5 of its 30 sampled
  mutants cannot be reached through the top's pins; a bench of the partition
  alone would be needed. Its whole run is therefore OPEN, and so is the
  top's levels check, which asks the partition's run to be PASS.
- Six of the 14 SRAM clock offsets lie outside 0.2 to 0.3 ns on the release
  build after three attempts (run V3): hash index 0.321 ns, bank 0 of each
  partition 0.314 to 0.315 ns and the report queue 0.163 ns.
- The top's gate-level run of test=canc fails from the random starts seed2
  and seed3: port 0 takes one sample more after the ADC clocks restart from a
  reset than the bench's rule of exactly two lost samples allows. The RTL
  does the same from a random start, and the cause is not found yet.
- A second `make signoff` after the scan fix was not run for lack of time;
  the release runs V1 and V2 stand in for its whole runs, and the release
  build's figures were recorded by runs of the checks that make them.
- align_error (SLOT_STATS[24]) is tested only with the bench's boundary
  checks defined, which sign-off's bench may not use.

Two layout choices depart from the plan. The core_clk trunk is a star of
branch buffers from one root rather than an H-tree, because its six ends are
not symmetric. The four record SRAMs are paired by half (records 0 with 2, 1
with 3) instead of EPC 0 with 1 and 2 with 3, because the plan's pairing
overflowed the east column by 13,906 tracks (run T1).

The known limitations of the design (collision rule, preamble, saturation,
full inventory) are listed in the Arakan-RBB Specification, section 14.

## Targets and results

The table below holds the specification's targets against the measured
figures, from the release build of commit f9b4dbe (runs V1 to V3) unless the
run named says otherwise. Each figure names the run that made it
(runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period | 7.8125 ns | sign-off setup +0.146 ns, hold +0.074 ns at the top | V2 |
| Setup and hold in func and shift, slow and fast | positive | flat: all eight scenes positive, worst setup +0.102 ns, hold +0.060 ns | V3 |
| core_clk insertion, all registers | at most 5.1 ns | 2.642 ns | V3 |
| core_clk skew, overall | at most 0.7 ns | 0.454 ns | V3 |
| Regional gates' clock arrival spread | at most 0.25 ns | 0.205 ns | V3 |
| core_clk registers behind a regional gate | at least 90% | 98.8% | V3 |
| Gating checks, both corners, both modes | all present, positive | 24 of 24, worst setup 2.874 ns, hold 0.658 ns | V3 |
| SRAM clock ahead of its registers | 0.2 to 0.3 ns | 8 of 14 in; 0.321, 0.314 to 0.315 (4) and 0.163 ns out | V3 |
| adc_clk insertion and skew | 3.0 ns, 0.5 ns | 0.583 ns, 0.019 ns | V3 |
| hclk insertion and skew | 4.6 ns, 0.5 ns | 0.760 ns, 0.062 ns | V3 |
| Plain channels between partitions | at most 40 um | 39.84 um | V3 |
| Die | 2:1, 62% starting utilization | 3,598.56 x 1,799.28 um, 62.1% over the free core | V3 |
| Router violations | 0 | 0 at both levels | V1, V2 |
| cycles_per_sample | at most 4.00 | 4.00 | V1 (test=workload) |
| dropped_samples | 0 | 0 | V1 (test=workload) |
| Reply end to tx_cmd_valid at 320 kHz | at most 8,000 cycles | 926 cycles | Y2 (test=latency) |
| Cells of rx_port | about 26,500 | 26,287 | V1 |
| Cells of the top's own logic | about 24,000 | 23,215 | V2 |
| Coverage, lines and branches | at least 90% | pass at both levels | Y1, Y2 |
| Mutants caught | 85% and 70% | rx_port 76.7% and 65%, top 86.7% and 70% | Y1, Y2 |
| Setup and hold at sign-off, every mode and corner | positive | rx_port +0.444 / +0.080 ns, top +0.146 / +0.074 ns | V1, V2 |
| Static IR drop, per level | at most 1.5% | rx_port 0.050%, top 0.100% | V1, V2 |
| DRC and LVS | no marker | 0 markers and pass at both levels | V1, V2 |
| Power on the sustained workload | (recorded) | rx_port 25.9 mW, top 136.4 mW | V1, V2 |
| CI wall time | about 30 minutes | 22 minutes | C1 |

## Release 1.0

Release 1.0 is the hand-off of commit f9b4dbe: the RTL and testbench,
constraints, flow, the committed views in views/ and the notes in doc/, with
the GDS, netlists, parasitics and constraints that `make views` builds from
it. The tag v1.0 marks the commit that adds to f9b4dbe the records of its
runs, the release build's recorded figures (runs/signoff.csv) and new
wording of the clock report's row of the pending list; no design,
constraint, flow or view file changes.

The sign-off command's release runs on the release build gave SIGNOFF FAIL
for rx_port (run V1, 30 checks passed) and for arakan_rbb (run V2, 30
passed). A release admits no open item, so every item of signoff/pending
fails there. V1 failed on the partition's mutants alone, and V2 on the
gate-level test=canc from two random starts and on its levels check, which
asks the partition's run to pass. The items open at the release are those
listed under Status.

## Building and testing

The test command, which CI runs on a clean checkout, is

    .ci/run

It calls `make ci`: the sign-off command's lock, design, bench, coverage and
mutant checks at both levels beside the flow from synthesis to GDS at full
size, then the flow gate on the last stage, the pictures, `signoff run
--early` on both placed layouts, the equivalence proof of the final netlists
against the RTL beside the floorplan check, and the scan shift and
four-state reset checks. Each step's wall time goes to build/ci_times.txt.

`make final` builds both levels to GDS and the partition's views under
build/, and `make views` writes the hand-off views of both levels into
build/LEVEL/views/. `make model-check` compares the partition's models with
flat timing at its pins, `make pin-order` writes the pin order from the
final layouts, and `make views-commit` copies the abstracts and models into
views/. `make signoff` rebuilds every level, runs the whole sign-off of both
levels with their figures recorded in runs/signoff.csv, and then the
project's own checks. Layout runs repeat exactly at a fixed thread count;
the committed views were written at LAYOUT_THREADS=8.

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
