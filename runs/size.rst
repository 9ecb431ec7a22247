.. ===========================================================================
.. size.rst  Cell counts and the WALKS setting
.. ===========================================================================

=================
Size and WALKS
=================

The slice was synthesized at each legal value of WALKS on commit 4aab2e0,
with only the parameter's default changed. The counts include the ten
macros.

====== ======== ========== ==========
WALKS  Cells    Registers  Area um2
====== ======== ========== ==========
12     52,346   11,787     22,676.9
16     52,934   11,835     22,732.9
20     53,389   11,899     22,798.7
24     53,963   11,947     22,856.8
====== ======== ========== ==========

WALKS is set to 12, the value nearest 26,000 cells. Every count is about
twice the plan, because the state in flops (root 2,300, T4 summaries 1,280,
intake, bitmaps and live bits) and the pipeline's stage registers (about
3,800 flops carrying runner-ups and pass fields) do not scale with WALKS.
The synthesized slice has 52,669 cells at commit 3b137bb, over the locked
52,000. The top's own logic is 17,944 cells at synthesis and 24,941 after
placement repair, against 12,000 planned; the south reply queues alone hold
5,056 flops.
