Wire model and routed timing against sign-off
==============================================

On the routed database of run ``s3`` the flow's last report read +0.61 ns of
setup slack at the slow corner and sign-off read -2.095 ns. The flow took its
wire model from the platform (``setRC.tcl``) and extracted with the platform's
rules, sign-off extracts with the kit's OpenRCX rules and the technology LEF's
cut resistances, and scales the capacitance by 1.12 at slow and 0.88 at fast
(its SPEF files differ only in ``*C_UNIT``).

Fit
---

``flow/fit_rc.py`` reads the routed length of every net on each layer and its
cuts from ``final.odb`` of ``s3``, and the total capacitance and resistance of
the same net from sign-off's nominal SPEF, and fits per-layer and per-cut
values by least squares over the 17,385 nets of 20 um or more. Its output is
``flow/rc_calibrated.tcl``::

    Median error per net: capacitance 10.7%, resistance 0.1%.
    Constant per net left out of the model: 1.19 fF.

.. list-table:: Wire model, nominal corner
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Fitted C (fF/um)
     - Platform R (ohm/um)
     - Fitted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.132
     - 2.54
     - 0.435
   * - Metal3
     - 0.183
     - 0.160
     - 1.54
     - 0.440
   * - Metal4
     - 0.166
     - 0.164
     - 0.63
     - 0.437
   * - Metal5
     - 0.086
     - 0.197
     - 0.68
     - 0.439
   * - Via1 to Via4 (ohm per cut)
     -
     -
     - 2
     - 20

Metal5 carries the long nets across the core, and the platform gave it less
than half its capacitance, so repair sized their drivers for a fraction of the
load. The slow and fast models scale the capacitance by sign-off's factors.

Routed timing
-------------

The routed stages now extract with the kit's rules and scale per corner
(``extract_routed`` in ``flow/setup.tcl``). On the ``s3`` database the flow's
ECO stage reads, before any change::

    eco routed: func  slow  setup  -2.095 ns  hold  -0.073 ns
    eco routed: func  typ   setup   1.811 ns  hold  -0.157 ns
    eco routed: func  fast  setup   2.531 ns  hold  -0.166 ns

which equals sign-off's figures of ``s3`` to the picosecond (setup -2.095085,
hold -0.072902, -0.156612 and -0.166379 ns).

Placement estimate
------------------

With the fitted model, the placement estimate of the same placement reads
-0.10 ns against the routed -2.10 ns. The per-micron values are no longer the
cause. The worst path's first net (``net6443``, behind ``fanout6443``) has its
pins 246 um apart, one on each side of the row of pedestal banks, and was
routed over 1,197 um (Metal5 556, Metal4 339, Metal3 236, Metal2 66 um)
round the banks. Placement estimates 47 fF for it and the extraction finds
255 fF. Placement cannot see such detours, global routing can, so the repair
after global routing in ``flow/route.tcl`` is where those nets get their
buffers, and it now sees their real load.

Corners in one session
----------------------

With slow and fast loaded together, OpenSTA gives the divided link clock the
slow corner's latency up to its divider at every corner. The lane registers'
hold then reads -2.15 ns at fast on the ``s3`` database, where sign-off, one
corner at a time, finds it met::

    u_core.u_link.g_lane[0].u_lane.shift_q[3]$_DFF_PN0_/D   4.59   2.44   -2.15 (VIOLATED)
       0.30    0.30 ^ core_clk (in)          (the slow corner's pad delay, at fast)

Every path that ``clk_link`` or ``clk_link_out`` captures therefore stays out
of hold repair in multi-corner sessions, and sign-off judges them.

OpenSTA's modes (``set_mode`` with ``define_scene``) reproduced sign-off's
setup and shift-mode hold with func and shift loaded together, but a false
path set in func alone moved shift's worst hold from -0.363 to -1.143 ns, so
the ECO stage runs one mode a session, func first and shift after it.
