Closure pass with the calibrated wire model and the ECO stage
=============================================================

Run ``p4`` built the RTL with the new pedestal read path (commit ``d035376``)
from synthesis in its own build folder, with the fitted wire model, two
corners in every stage and the ECO stage (flow from ``63266ff`` to
``c78ecfd``; stages that failed were fixed and rerun from their input
database). It found three more causes, which the release run carries.

Stages
------

Synthesis gave 36,934 cells (37,501 before the pedestal change). After the
tree, repair at both corners took setup from -0.58 to +0.09 ns on placement
estimates. Global routing then read -3.03 ns with the fitted model::

    worst slack max -3.03
    tns max -410.37

The repair after global routing took that to -0.02 ns, and the extraction of
the detailed route read -0.736 ns. With 0.3 ns of setup margin at global
route the same step ended at -0.07 ns against the margin, and the
extraction read -0.678 ns, so detailed routing still took up to 0.7 ns from
a few paths:

.. list-table:: Extracted setup and hold after detailed routing, func
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - slow
     - -0.678
     - -0.258
   * - typ
     - 2.224
     - -0.204
   * - fast
     - 2.870
     - -0.249

The worst paths were not in the pedestal unit any more::

    u_core.u_mbist.bist_fail$_DFFE_PN0P_/D              -0.68 (VIOLATED)
    u_core.u_cm.u_hits.s1_word_hits[2]$_DFFE_PN0P_/D    -0.30 (VIOLATED)
    u_core.u_cm.u_median.increment_q[9]$_DFFE_PN0P_/D   -0.25 (VIOLATED)

All start at ``u_core.u_cm.u_rowbuf.select_a``, one flop that selected all
64 bits of the row buffer's read word along both macros (1.4 mm), behind
which an ``sg13g2_o21ai_1`` drove 122 fF with 1.83 ns of slew. Global routing
could not build that net's tree during repair (RSZ-0074), so the estimate
there read the path 2 ns faster than the extraction. The select is now one
flop per byte (commit ``f32561b``), and the BIST fail flag, which ORed all
ten macros' compares in front of one register, is the OR of its registered
map (``3b947e1``).

ECO stage
---------

The func round found 123 hold endpoints at the three corners and inserted
94 hold cells, resized 22 cells for setup, and left the nets it touched
unrouted. The shift round read, with those nets counted without wire::

    eco routed: shift slow  setup   1.111 ns  hold  -1.394 ns
    eco routed: shift typ   setup   2.228 ns  hold  -1.036 ns
    eco routed: shift fast  setup   2.873 ns  hold  -0.842 ns

and repaired 860 endpoints with 117 hold cells, most of them on the
``scan_en`` network, which shift mode now times. It then routed the whole
design again on the global routes, in 734 s.

Detailed routing of the changed nets alone failed three ways on this
database and on the one of ``s3``: kept wires into the FIFO macros' pins read
back as diagonal steps (DRT-1010), after antenna repair had put jumpers into
them; nets whose drivers had been resized lost their wiring type
(DRT-0310); and a hold cell abutting a kept flop took its pin access
(DRT-1231). A second ``detailed_route`` in the same session then crashed. So
the last round routes everything again.

The final stage stopped once more on a notch fill cell outside every row
piece (DPL-0004), where macros cut the rows. The fill now goes only where a
row piece holds it.

Repair buffers and the floorplan
--------------------------------

After routing, the design holds 28,785 logic cells and 8,717 repair buffers:
4,700 for fanout, 3,763 on long wires and 254 for wire length. The long-wire
buffers take 51,500 um2, about 6% of the cell area. They are the cost of the
data crossing the core between the receiver band, the row buffer at the east
end and the hit ring at the west end. After the calibration they no longer
set the worst paths, and moving the macros into data-flow order, with its own
review, was left for a later pass.
