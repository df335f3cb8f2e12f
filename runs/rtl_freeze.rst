RTL freeze
==========

The RTL of both levels is frozen at commit 8efc9d1, after the first whole
sign-off runs of both levels had been made and the RTL changes that they and
the earlier runs called for were in. From this commit on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

The RTL changes made before the freeze, each with the finding that called
for it, are listed below.

=========  ==============================================================================
Commit     Change and the finding behind it
=========  ==============================================================================
a5beb86    HYPOTHESES set to 17 from the synthesis sweep (run S2)
0395a3a    host reset crossed from an hclk register, after run S1 missed the crossing bound
dacf58c    combiner estimate read guarded, after the equivalence proof of the top found
           an unknown value in the reference
7d60908    enable registers drive their gates from Q_N, after the scan check found an
           inverter between register and gate; SLOT_STATS bit 24 reads align_error
8efc9d1    combiner estimate write decoded per entry, after the mutant check's
           no-mutant runs failed on the RTL as synthesis reads it
=========  ==============================================================================

The die outline that the frozen synthesis gives at 62% starting utilization
is derived in the Arakan-RBB Specification, section 9, and is the one every
layout run since run P3 uses.

=====================  ========================
Quantity               Value
=====================  ========================
Partition (w x h)      660.00 x 1,538.46 um
Channel                39.84 um
East column            823.68 um
Die                    3,598.56 x 1,799.28 um
Die area               6.47 mm2
=====================  ========================
