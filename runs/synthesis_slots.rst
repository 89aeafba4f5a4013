Synthesis cell counts and the choice of SLOTS
=============================================

The first synthesis of the bank was run at the three sizes that the requirements allow, on the bank
RTL as it stood when the slot table, the age and same-queue matrices and the egress sequencing were
first in. Each run used the slow LVT libraries, the bank's functional constraints, registers kept by
name and polarity, and the bank master kept as a module of its own. Cell counts exclude nothing;
area excludes the five macros (5,733 um2 in their Liberty views).

.. list-table::
   :header-rows: 1

   * - SLOTS
     - cells
     - registers
     - cell area (um2)
   * - 32
     - 33,556
     - 12,339
     - 5,682
   * - 48
     - 49,960
     - 17,155
     - 8,318
   * - 64
     - 71,638
     - 22,995
     - 11,515

The count grows faster than the slots because the age and same-queue matrices grow with their square.
Placement adds 10 to 15% (port buffers, repair and taps): at SLOTS 64 the bank placed at 78,300
cells, at SLOTS 48 at 52,400 (r15).

Against the budget of about 300,000 placed cells:

- at SLOTS 64, four banks alone place at 313,000, and the top (48,600 synthesized cells with the
  partitions as black boxes) and the translation partition come on top;
- at SLOTS 48, four banks place at 210,000, the top at about 53,000, and the translation partition
  is budgeted at 40,000, which gives about 303,000.

SLOTS was therefore set to 48 in the package. The translation partition's RTL was not complete at
this time (its core module was missing), so its share was the requirements' estimate.

Measured once every level placed (r15, r22, r23), SLOTS 48 gives 4 x 52,436 + 47,583 + 64,231 =
321,558 placed cells, 7% over the budget. On the same RTL the bank synthesizes to 38,168 cells at
SLOTS 40 and 42,873 at SLOTS 44 (r20, r21); with the bank's ratio of placed to synthesized cells
(1.13) these come to about 284,000 and 305,000 in all, so SLOTS 44 comes nearest. These two totals
are estimates: neither size was placed.

The top holds 26,640 registers, nearly all on ``clk_core``. Ten ``clk_core`` chains of at most 2,500
flops hold 25,000, so the package now gives the top twelve (runs/tmb_top_place.rst).
