Threshold swaps after the ECO rounds
====================================

Run: ``flow/eco_swap.tcl`` at commit 7554c8b, outside ``make``, on run 032's
second-round database (routed and filled) with that round's extracted
SPEF. Its database then went through ``signoff run --only slack,electrical``
in a clone of its own, with run 032's synthesis netlist and GDS beside it
(the two checks read neither). The rest of the sign-off run, the hand-off
views and the own checks were not run on it.

The stage keeps every wire. LVT and SLVT cells share a footprint, so a swap
leaves the routing and the round's extraction valid. It swaps one cell at a
time through the database and times on the round's SPEF, because
repair_timing would estimate again the nets of every cell it changes.

1. The driver of a register clock net over 55 ps at SS goes to SLVT. One
   did: ``clkbuf_6_28_0_core_clk_regs``, whose net carries one register
   (``ingress1.buffer_write_data[177]_reg``) besides 14 leaf buffers. That
   register's clock slew went from 60.5 to 59.1 ps at TT against sign-off's
   60 ps (own clock tree check with the round's SPEF).
2. Cells on each failing setup path go to SLVT one at a time from the
   path's start, while the hold slack through the cell stays at 2 ps or
   more: 31 cells on 25 endpoints.
3. The driver of a pin over the slew limit goes to SLVT, or where it is
   SLVT already, the drivers of its inputs. None helped the two pins over
   the limit, whose driver (an AO21x1) is SLVT already.
4. SLVT cells on failing hold paths go back to LVT while the setup slack
   through them stays at 5 ps or more. The failing hold paths had none.

A first version also tried the capturing flop in SLVT on a failing hold
path. After such a swap the timer in the same session reported -1,208 ps
of setup, which a fresh session on the written database did not show, so
flops are left out of the hold step.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 032 (second round)
     - Run 033 (after the swaps)
   * - setup/func/SS
     - -20.6 ps, 25 endpoints, TNS -0.16 ns
     - +0.2 ps, met
   * - setup/shift/SS
     - met
     - met
   * - hold/func/FF and hold/shift/FF
     - -2.4 ps, 4 endpoints
     - -3.3 ps, 2 endpoints
   * - hold at TT and SS
     - met
     - met
   * - slew at SS, both modes
     - 2 pins at 320.6 ps
     - 2 pins at 320.6 ps
   * - capacitance
     - met
     - met

The remaining hold miss is a port input, ``cxl1_m2s_rwd_data[1]`` into
``ingress1.buffer_write_data[1]_reg``, a register under the level-6 buffer
that the tree stage's port step had moved onto a later net. The swapped
clock buffer drives that subtree, and the port's hold slack fell by 0.9 ps
with the swaps. Which swap took the 0.9 ps was not traced. The tree stage
on main no longer moves such a buffer (6aa304c).
