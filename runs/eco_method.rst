Functional ECO: method runs D1 to D3
====================================

These runs decided how the ECO of release 1.3 finds and replaces the changed
logic (Arakan-RBB Functional ECO). Each ran the ECO's steps on the released
top, rebuilt from commit 23ba939 at 8 threads; its DEFs equal those of runs
Z4 and Z5. Timing is the flow's estimate at global route or its stage report.


D1: whole modules replaced
--------------------------

The first trial removed every register of collision_detect, q_scheduler and
inventory with the logic that only they read, and inserted the three
modules' registers and fan-in cones from the synthesized netlist. To test
the mechanism alone, the new netlist was the released synthesis itself.

============================  ==========================  ==========================
Figure                        D1a: mean of neighbours      D1b: incremental global
                              and legalization             placement, then legalization
============================  ==========================  ==========================
registers replaced            1,625                       1,625
released cells removed        7,282                       7,282
cells inserted                7,299                       7,299
global-route overflow         66,833 (GRT-0232, stopped)  5,078 above the least
setup at global route         -                           -1.966 ns, TNS -32.06 ns
============================  ==========================  ==========================

Legalizing the neighbours' means moved 2,757 cells more than 12 rows, and
the east column overflowed. With incremental global placement the route
fitted, but inventory's hash paths missed by up to 1.97 ns:

.. code-block:: text

   u_inventory.epc_equal$_DFFE_PP0P_/D   required 9.49   arrival 11.46   -1.97 (VIOLATED)
   u_inventory.probe_start[5]$_DFFE_PP0P_/D   9.43   11.29   -1.86 (VIOLATED)

The copied cones are synthesis's cells, while the released ones had been
sized, buffered and rebuilt by the flow's repairs on the full layout. The
ECO therefore replaces only logic whose function changed, and keeps the
released cells of everything else.


D2: changed endpoints by random words
-------------------------------------

eco/changes.py compared the released synthesis with the synthesis of the
patched RTL at every register's data input on 1,024 random bits of density
one half. It found 34 new registers and 199 with changed data logic, all in
the three modules. The ECO removed 579 released cells, inserted 1,287, and
the flow's final report read +0.150 ns setup and +0.060 ns hold. The
equivalence proof of the final netlist against the patched RTL failed:

.. code-block:: text

   Found difference for PO: hrdata[25] (index 0)
   diagnosis: suspect: u_collision_detect.det_win[0]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1) net at its data
   Verdict: NOT-EQUIVALENT (exit 1)

det_win now loads on the preamble's match, an AND of an 8-bit pattern, the
search step and the window count, which none of the random words met. Five
of its ten bits kept their released logic.


D3: varied densities and a proof
--------------------------------

The words grew to 16,384 bits in seven groups of densities (1/2 to 1/16 and
15/16), and every endpoint of the three modules that they left equal went
to the solver z3. 226 registers then had changed logic. With a wall-clock
limit of 5 s a query, two runs on the same netlists left 14 and 13
endpoints undecided, so the limit became a resource count (rlimit
4,000,000), which left the same 14 in each run, all of them inventory's hash
(probe_start[0] to [8], tag[0] to [4]), in 26 s. They keep their released
logic. The ECO removed 725 released cells, and the equivalence proof of its
final netlist against the patched RTL passed (exit 0, EQUIVALENT), which
also settles the 14.
