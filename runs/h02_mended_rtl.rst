Run h02: sign-off of the mended RTL from a clean clone
======================================================

Run h02 built the five databases of the RTL mended after release 1.4 (run
h01) from a clean clone of commit 896f597 with an empty build folder, and
ran ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=4 ROUTE_THREADS=4``
followed by the steps that ``make release`` adds: the bad cases of the
placement gate and the equivalence job, ``make loops``, ``closure-paths`` and
``closure-paths-bad`` at the three grades, and ``make reset-ports``,
``reset-ports-bad``, ``bench-stress`` and ``bench-stress-bad``. It ran from
03:48:51 to 05:36 UTC, when it was stopped in the hand-off step. It is not a
release run: the release bars were not applied, and nothing is tagged.

Three steps failed, and each was mended and repeated in the same clone at
commit 478d852 from 05:38 to 06:03 UTC, with the hand-off step and its bad
case, after which ``make image-routed RUN=h02`` drew ``doc/layout.png``:

* ``bench-periods-bad`` looked for the reset of ``edge_tready``, which is
  now the reset of ``edge_open``; it now removes that reset and the port's
  gate with the reset pin.
* ``check-clocks GRADE=133`` measured a skew of 0.694 ns over the flops,
  latches and SRAM clock pins, over the specification's 0.6 ns, because the
  clock tree had led line buffer 0's clock by 0.417 ns, over its 0.4 ns. The
  lead plan now keeps every SRAM clock within the skew limit less 0.1 ns. The
  133 MHz grade was built again from its floorplan and signed off again. Its
  first build had passed sign-off (``SIGNOFF PASS kangaroo_bre_133: 29
  passed``, setup slack 0.240 ns, hold slack 0.084 ns). The second passes the
  clock check (skew 0.485 ns, leads at most 0.296 ns) but fails sign-off's
  clock-pin slew at the typical corner on one SRAM input latch of line
  buffer 0, whose clock now comes from higher up the tree.
* The hand-off check required ``rst_n``'s budget in the shift-mode SDC too,
  where the pin keeps its unclocked bound; it now holds it in the functional
  SDC only.

The pulled scripts do not change the frozen, kit-update, derivative or
revision 1 layouts: a build of the frozen grade with them in the project's
build folder gave the same final DEF, SHA-256 ``a9b2ed75...``, and the
derivative's the same ``a084e5be...``, and neither plans an SRAM lead. Their
build files in the clone were therefore kept (touched, so that make did not
build them again) for the hand-off step.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kangaroo_bre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kangaroo_bre_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL kangaroo_bre_320 (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kangaroo_bre_rev1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL kangaroo_bre_133 (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The derivative's and the grade's ``clocks`` checks failed on clock-pin slew
at the typical corner::

   fail slew/func/typ_1p20V_25C: 175.64 ps (at most 150), u_stepper.next_length[0]$_DFFE_PP0P_/CLK; 4 of 17230 pins over
   fail slew/func/typ_1p20V_25C: 218.49 ps (at most 150), u_writer.g_buffer[0].u_buffer.g_data[63].u_latch_bm/GATE_N; 1 of 13891 pins over

The derivative's four pins are on ``clknet_leaf_357_clk``, one
``sg13g2_buf_8`` driving eight flops. The flow's repairs hold slew to the
Liberty's limits only, and none holds clock pins to 150 ps at the typical
corner. Both stand in ``tb/pending``, so the grade and the derivative are
not signed off. Its placement
gate also stands there: placed setup WNS -0.948 ns on ``span_image``, below
the floor of -0.417 ns, which the clock tree's and global route's repairs
close (routed: 0.141 ns at sign-off).

.. list-table:: Sign-off figures, slow corner
   :header-rows: 1

   * - Configuration
     - Setup slack
     - Hold slack
     - Power
     - Static drop
     - Synthesis, placed cells
   * - Frozen
     - 0.785 ns
     - 0.088 ns
     - 51.3 mW
     - 0.067 %
     - 46,029, 60,301
   * - ECO
     - 0.361 ns
     - 0.048 ns
     - 52.2 mW
     - 0.069 %
     - 46,029, 60,767
   * - 133 MHz grade
     - 0.176 ns
     - 0.083 ns
     - 57.8 mW
     - 0.087 %
     - 47,761, 61,232
   * - 320-level derivative
     - 0.141 ns
     - 0.080 ns
     - 59.9 mW
     - 0.093 %
     - 55,994, 75,060
   * - Revision 1
     - 0.365 ns
     - 0.048 ns
     - 52.2 mW
     - 0.069 %
     - 46,832, 62,093

Coverage was 100 % of lines and branches on every configuration (1,128 and
449 at 128 levels, 1,128 and 451 at 320, 1,134 and 452 for revision 1), and
27 of 30 mutants and 19 of 20 in control logic were caught (28 and 20 at 320
levels).

Own checks
----------

Every own check of the five configurations passed except the three above,
and every bad case failed as it must. The ECO's change check::

   check_eco: against the frozen layout: added 924, removed 458, resized 5, moved 0 (0 of them not resized)
   check_eco: changes 1387 against a budget of 4824 (8 %)

and revision 1's::

   check_eco: this ECO: 1066 spare cells and 260 patch changes against a patch budget of 600
   check_eco: changes 2713 against a budget of 4824 (8 %)

The scope job found exactly the 231 expected registers. The clock check:

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion delay, slow corner
     - Skew
     - SRAM leads
   * - Frozen
     - 1.716 to 2.001 ns
     - 0.285 ns
     - -0.125 to 0.103 ns
   * - ECO
     - 1.779 to 2.092 ns
     - 0.312 ns
     - -0.152 to 0.101 ns
   * - 133 MHz grade
     - 1.505 to 1.990 ns
     - 0.485 ns
     - -0.090 to 0.296 ns (line buffers 0.248 and 0.296 ns, planned)
   * - 320-level derivative
     - 1.740 to 2.078 ns
     - 0.337 ns
     - -0.120 to 0.107 ns
   * - Revision 1
     - 1.780 to 2.097 ns
     - 0.318 ns
     - -0.157 to 0.101 ns

``make loops``: the frozen layout's insertion window +1.445 ns and winding
counter +1.908 ns (``span_image`` +0.288 ns), the derivative's +1.644 and
+1.731 ns (``span_image`` +0.162 ns), the 133 MHz grade's +1.480 and +1.917 ns (``span_image`` +0.321 ns); the ECO's own timer gave
+1.737 and +2.108 ns. ``make reset-ports`` on the placed layouts:

.. list-table::
   :header-rows: 1

   * - Path
     - 120 MHz
     - 133 MHz
     - 320 levels
   * - ``rst_n`` to ``edge_tready``
     - 0.750 ns
     - 0.038 ns
     - 0.103 ns
   * - ``rst_n`` to ``img_tready``
     - 0.908 ns
     - 0.241 ns
     - 0.175 ns
   * - ``rst_n`` to ``pix_tvalid``
     - 1.382 ns
     - 0.857 ns
     - 1.013 ns
   * - ``ring_rst_n`` to ``ring_out_valid``
     - 3.522 ns
     - 3.522 ns
     - 3.523 ns

The stress testbench passed all 45 runs (layered_pair 1,394, layered_next 572,
its sweep 606, layered_two 638 at N of 136), and on the RTL of release 1.4
layered_pair, layered_next, layered_two and ring_reset_core_held failed with
1,896, 702 and 648 cycles and the status read.

Final DEF SHA-256
-----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256
   * - Frozen
     - ``a9b2ed756cc2d4b83acab16287fcb10e1a2d089849560efe802517c9412874ec``
   * - ECO
     - ``f8dbacbb7768d0e0fb38764a7853afe99f880d5306ad5006fe5c10392ff88c50``
   * - 133 MHz grade
     - ``8a9f0298b7e011808326aa34f0d25374a5eda47aff638a90c09e0ff4733e48b5``
   * - 320-level derivative
     - ``a084e5be791d29e776ccda7220316f164f583857eb407cd4fb1b1ef5da892f2d``
   * - Revision 1
     - ``afff76082497dfe59711e6cdd33ba6dc29ebd7c8d7502738ba5ecc3a958919e4``

``make handoff`` built the five sets of views and ``check_handoff`` passed on
each; ``make handoff-check-bad`` failed every damaged copy as it must.

Not run: the release bars (``--release``) and a release tag, and a repair of
clock-pin slew at the typical corner for the grade and the derivative. The
other layouts' build files were kept rather than built again after the
pull, as described above.
