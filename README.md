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

The design is **not signed off**: the last whole sign-off runs ended in
SIGNOFF FAIL at both levels (runs X1 and X2). Both levels are built at full
size from a clean checkout to routed GDS: synthesis, scan, floorplan, power grid,
placement, the planned core_clk trunk and clock trees, routing, and the
hand-off views of both levels (LEF, timing models by mode and corner,
netlists, parasitics and constraints). The RTL is frozen at commit 8efc9d1; a
later RTL change needs a reason from a report, a review or a failing test.

Closed:

- RTL of both levels at full size (HYPOTHESES = 17), the specification,
  interface, integration notes and design review table (doc/).
- Self-checking testbench with nine runs, all passing on the RTL, including
  the sustained workload and each reset alone; coverage passes at both levels
  (rx_port lines 95.9%, branches 93.5%).
- At rx_port, every check of the whole sign-off run but the gate-level runs
  from all ones, the record of figures and the mutants passes, DRC and LVS
  included (run X1); the gate-level failure was a testbench fault, fixed in
  b7e5b0f and re-run from sign-off's own command files, not yet by a whole
  run.
- Flow to GDS at both levels with 0 router violations; sign-off's slack and
  electrical checks pass on both routed levels; flat timing across the
  hierarchy passes in every mode and corner.
- The clock structure: six regional gates within 0.072 ns of each other,
  insertion and skew within their targets in every region, every gating
  check present and positive.
- Equivalence of the final netlists with the RTL, the scan shift through all
  25 chains, the four-state reset check and the floorplan check.

Open (each stands in signoff/pending with its figure):

- Mutants: the bench catches fewer mutants than the bars ask at both levels
  (rx_port 23 of 30 and 12 of 20, top 18 of 30 and 10 of 20, against 85% and
  70%). Most survivors corrupt a correlator lane that the bench sees only
  through the decoded outcome.
- Two SRAM clock offsets in the east column (hash index 0.346 ns, report
  queue 0.197 ns) lie outside the window of 0.2 to 0.3 ns.
- The top's whole run failed on its levels check, because the partition's run
  is not PASS; its structure and crossings failures were mended in the
  configuration and passed when those two checks were run alone.
- The partition's figures are not yet in runs/signoff.csv (no --record run).

Two layout choices depart from the plan. The core_clk trunk is a star of
branch buffers from one root rather than an H-tree, because its six ends are
not symmetric. The four record SRAMs are paired by half (records 0 with 2, 1
with 3) instead of EPC 0 with 1 and 2 with 3, because the plan's pairing
overflowed the east column by 13,906 tracks (run T1). The rx_port grid has
no Metal5 straps outside its SRAMs, because straps along the rails walled off
every vertical track (run L1).

The known limitations of the design (collision rule, preamble, saturation,
full inventory) are listed in doc/specification.rst, section 14.

## Targets and results

The table below holds the specification's targets against the measured
figures. Layout and sign-off figures come from commit 87a414f, testbench and
mutant figures from commit b7e5b0f. Each figure names the run that made it
(runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period | 7.8125 ns | flat setup +0.464 ns, hold +0.070 ns | F1 |
| Setup and hold in func and shift, slow and fast | positive | flat: all eight scenes positive | F1 |
| core_clk insertion, all registers | at most 5.1 ns | 2.754 ns | F1 |
| core_clk skew, overall | at most 0.7 ns | 0.578 ns | F1 |
| Regional gates' clock arrival spread | at most 0.25 ns | 0.072 ns | F1 |
| core_clk registers behind a regional gate | at least 90% | 98.8% | F1 |
| Gating checks, both corners, both modes | all present, positive | 24 of 24, worst setup 3.604 ns, hold 0.763 ns | F1 |
| SRAM clock ahead of its registers | 0.2 to 0.3 ns | 12 of 14 in; 0.346 and 0.197 ns | F1 |
| adc_clk insertion and skew | 3.0 ns, 0.5 ns | 0.498 ns, 0.015 ns | F1 |
| hclk insertion and skew | 4.6 ns, 0.5 ns | 0.596 ns, 0.031 ns | F1 |
| Plain channels between partitions | at most 40 um | 39.84 um | P3 |
| Die | 2:1, 62% starting utilization | 3,598.56 x 1,799.28 um, 62.2% over the free core | P3 |
| Router violations | 0 | 0 at both levels | X1, X2 |
| cycles_per_sample | at most 4.00 | 4.00 | test=workload |
| dropped_samples | 0 | 0 | test=workload |
| Reply end to tx_cmd_valid at 320 kHz | at most 8,000 cycles | 926 cycles | test=latency |
| Cells of rx_port | about 26,500 | 26,289 | S3 |
| Cells of the top's own logic | about 24,000 | 23,173 | F1 synthesis |
| Coverage, lines and branches | at least 90% | pass at both levels | sign-off coverage |
| Mutants caught | 85% and 70% | rx_port 77% and 60%, top 60% and 50% | sign-off mutants |
| Setup and hold at sign-off, every mode and corner | positive | rx_port +0.512 / +0.101 ns, top +0.067 / +0.063 ns | X1, X2 |
| Static IR drop, per level | at most 1.5% | rx_port 0.064%, top 0.150% | X1, X2 |
| DRC and LVS | no marker | 0 and pass at both levels | X1, X2 |
| Power on the sustained workload | (recorded) | rx_port 26.3 mW, top 138.2 mW | X1, X2 |

## Building and testing

The test command, which CI runs on a clean checkout, is

    .ci/run

It calls `make ci`: the sign-off command's design, bench, coverage and mutant
checks at both levels, the flow from synthesis to GDS at full size, the
flow gate on the last stage, `signoff run --early` on both placed layouts,
the equivalence proof of the final netlists against the RTL, the floorplan
and scan check, and the scan shift and four-state reset checks. `make final`
builds both levels to GDS and the partition's views under build/. `make views`
writes the hand-off views of both levels into build/LEVEL/views/, `make
model-check` compares the partition's models with flat timing at its pins,
and `make views-commit` copies the abstracts and models into views/.
`make signoff` rebuilds every level and runs the whole sign-off and the
project's own checks.

The project needs the machine's `signoff` command (the sign-off), the tools
listed in tools/README.rst for synthesis, layout, simulation and equivalence,
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD (pictures),
Verilator, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | plan, floorplan and clocking, algorithms, budgets |
| doc/interface.rst | pins, registers, protocols, latencies |
| doc/integration.rst | notes for chip integration, hand-off views |
| views/README.rst | the committed abstracts and models |
| doc/design_review.rst | review findings and the runs that cover them |
| runs/runs.rst | runs table and run records |
| tools/README.rst | tool versions and which tool runs each step |
