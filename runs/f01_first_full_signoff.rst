f01: first whole sign-off
=========================

f01 ran ``signoff run signoff/kangaroo_bre.toml`` on the routed layout that
``make gds`` built at commit 88667dd (the netlist of commit 276f510, corner
keep-outs of 80 um, routed with ``ROUTE_WITH_OVERFLOW`` over 3 tracks of
overflow), with the configuration of commit 1d8347f. It was stopped in DRC
after 50 minutes, once the next layout was ready, so it gave no verdict.

::

   PASS  equiv        6 of 6 items passed, 184 s
   PASS  slack        39 of 39 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  gatesim      24 of 24 items passed, 687 s
   PASS  routing      6 of 6 items passed, 869 s
   PASS  ir           2 of 2 items passed, 926 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  lvs          12 of 12 items passed, 1295 s
   OPEN  rtl          5 of 6 items passed, 1471 s
           fail registers: 68 of 9649 registers' next states differ from the RTL:
           u_compositor.blend_first[0], u_compositor.blend_first[1], u_compositor.blend_op[0], ...

Every other check that ran passed as well: lock, design, size, structure,
bench, placement, grid, antenna, crossings, parasitics, electrical, corners,
macros, constrained, clocks, exceptions, sdc and power. DRC's main decks
(front end, back end, wells) and the extra decks 1, 2, 4 and 5 found no
marker. Extra decks 0 and 3 had run 35 and 6 minutes on one core each when
the run was stopped. goals, faults and record were not reached.

Each miss and what followed:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - rtl, 68 registers
     - ``blend_op`` and ``blend_first`` were one-bit unpacked arrays, whose
       elements the check's RTL reader numbers in the opposite order from
       synthesis, so it paired pixel 0's flags with pixel 1's
     - commit 687bc8c packs them; rtl then passed on the placed layout of
       that commit (9,586 of 9,650 registers proved, 64 resting on random
       runs)
   * - ir, fed at every pin shape
     - sign-off fed each supply over all of its TopMetal1 pins, which reads
       0.98 mV of drop on VDD, far less than the chip gives
     - commit a016d4d feeds it where the chip's TopMetal2 straps cross the
       TopMetal1 straps (``signoff/kangaroo_bre_power.toml``)
   * - the project's four-state check, ``scan_out[1]`` to ``[7]`` unknown
     - seven chains ended on data registers whose reset pins are tied
     - commit 00e5199 ends every chain on a flop with a working reset
   * - DRC time
     - the extra decks run on one core each
     - ``extra_rules = false``, as the release bar does above 10,000 cells

The layout of f02 carries all four fixes, with the layer entries of the
compositor reset as well (commit 462aec1, for a four-state testbench miss).
