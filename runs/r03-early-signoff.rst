Early sign-off of the constraints
=================================

The first early sign-off ran on a Yosys netlist of the RTL with the three
mode constraints (``signoff run signoff/dhp.toml --early``). lock,
constrained, sdc and exceptions passed. Timing with ideal clocks, after a
``repair_design`` pass, showed one path that no repair can fix::

    lnk_data[0] from u_mbist.bist_hold    slack -3.84 ns (ideal clocks)

The select of the link output mux in BIST mode came from a ``clk_core``
register in the BIST controller and went straight to the pads, where it is
timed against ``clk_link_out``. With the pad delay of the forwarded clock
counted it misses by about 0.27 ns, the case of the design review's seventh
finding. The done and fail bits were already registered on ``clk_link``; the
select was not.

Fix (commit ``c1ee33d``): ``dhp_link`` registers ``bist_active`` on
``clk_link`` beside done and fail, so every input of the output mux comes from
a ``clk_link`` flop. After the fix the path starts at a ``clk_link`` register
and is timed like the lane bits, with several nanoseconds of slack.

Not covered by this run: propagated clocks, parasitics, and the crossing and
structure checks on a layout.
