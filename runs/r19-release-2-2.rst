Release 2.2 runs
================

Release 2.2 answers a timing hole of the BIST hold. The hold clears the
functional units asynchronously through ``u_rst_func``, and OpenSTA times no
path through a clear-to-output arc unless its preset and clear arcs are on,
which neither the flow nor sign-off does. The new own check
``signoff/checks/async_clear.py`` times them, and on release 2.1's layout the
registers on ``rst_core_n`` and the macros' inputs were reached after the next
core edge. The RTL now gives those registers the units' reset values while
``units_reset`` is high and moves the SRAM wrappers' input registers off the
hold's clear. Two flow faults of the electrical stage showed up on the way.

Release 2.1 with the clears timed (t9)
--------------------------------------

``t9`` rebuilt release 2.1 (``29d2571``) in a clean clone at seven threads,
and ``signoff run --only timing`` gave its parasitics (setup +0.311 ns, hold
+0.081 ns). The check on its final database, slow corner, func mode::

    u_core.u_mbist.bist_active   clears  4, cleared registers  4320; endpoints by class:
      asynchronous max 756, cleared max 7670, gate max 515, macro max 624, scan max 348,
      synchronizer max 2, timed max 127
        setup   -3.790 ns  u_core.u_regs.link_discards[2]$_DFF_PN0_/D  (clk_core)
        macro pins reached: 624, worst setup -0.094 ns at u_core.u_ped.u_bank_0.u_macro/A_DIN[34]

The worst path leaves ``bist_active`` at 2.96 ns (its clock at 2.54 ns),
clears ``u_rst_func.held`` (4.19 ns), passes nine buffers of the
``rst_func_n`` tree (3.1 ns), the clear-to-output arc of ``u_frame.state[5]``
(7.95 ns) and 6.1 ns of the frame manager's discard count and the register
file's adder, and reaches ``link_discards[2]`` at 14.02 ns against 10.23 ns
required. The same logic from the flop's clock meets timing, so a faster
tree alone would not close it. The lanes'
serializers, cleared through ``hold_q``, were clear 9.4 ns after the core edge,
15.4 ns before ``stop_link_q`` can let them through.

RTL change and unit bench
-------------------------

``288f0e9`` adds ``units_reset`` and the gates (Waikato-DHP specification,
Registers that the hold does not clear). The port traces of all twelve bench
runs are identical to release 2.1's RTL. ``dhp_hold_clear_tb`` fails on
release 2.1's RTL with 8 errors and passes on the new one. A fresh review of
the change found no fault in the RTL and five in the check and the text, all
fixed (design review, Release 2.2).

Electrical stage (t10, r13)
---------------------------

Trial ``t10`` built ``288f0e9`` and stopped in ``9_6_electrical``. The first
repair put 14 delay cells ahead of the lanes' serializer flops (hold at slow
in bist mode -0.014 ns), routed without a violation, and the next extraction
found three of their nets unrouted::

    electrical: net6309 has no detailed wires
    electrical: net6312 has no detailed wires
    electrical: net6318 has no detailed wires

The delay cells were inserted before ``global_route -start_incremental``, and
legalisation left those three where they were, so the router never saw their
nets. The release attempt ``r13`` (``97ce161``, clean clone) stopped at the
same stage on another fault::

    [WARNING DPL-0005] Overlap check failed (1).
     _31385_ (sg13g2_nor4_2) overlaps _29606_ (sg13g2_inv_1)
    [ERROR DPL-0033] detailed placement checks failed.

Setup sizing had enlarged ``_31385_`` in place, and with every earlier cell
locked the legaliser could not move it. ``81bb0ec`` starts the incremental
route before the first change and legalizes enlarged cells with the new ones.
Rerun from each stopped database, the stage passed: ``r13`` after two repairs
(func setup +0.315 ns, hold +0.063 ns at slow), ``t10`` after one (+0.305 /
+0.066 ns).

Wire length (t10, r14)
----------------------

``t10``, continued from its repaired electrical stage to the GDS, then went
through sign-off: 29 checks pass and ``goals`` fails on one item::

    FAIL  goals        8 of 9 items passed, 0 s
            fail wire_length_um: 3.2317e+06 (at most 3.2e+06)

Release 2.1 rebuilt here (``t9``) has 3,098,878 um of routed wire against
``t10``'s 3,140,588 um (OpenDB's sum, which sign-off's figure exceeds by about
3%). The wire census (``flow/wire_census.py``) shows where:

.. list-table::
   :header-rows: 1

   * - Long-wire buffers
     - ``t9`` (release 2.1)
     - ``t10``
   * - all
     - 737
     - 810
   * - hit ring reads to the FIFO (frame copy)
     - 41
     - 131
   * - pedestal write data and address
     - 249
     - 243

The wrappers' idle clear of address and data had put an AND gate on about
500 bits of wide buses, among them the ring's read data into the FIFO's data
registers. A macro ignores address and data while its enables are low, so
``0e07ecd`` forces only the enables low and holds address and data, which
synthesis maps to one clock gate per register group. The release attempt
``r14`` (``81bb0ec``) had passed the electrical stage (two repairs, func setup
+0.315 ns, hold +0.063 ns at slow) and was stopped in its GDS stage to give
its cores to the release run below.

Release run (r15)
-----------------

``r15`` is ``make signoff`` in a clean clone of ``0e07ecd`` beside the lock,
with an empty build folder and seven flow threads, no stage copied. The flow
took 47 minutes to the GDS (route 684 s, the six ECO rounds 768 s, the
electrical stage 221 s, GDS 886 s) and sign-off 26 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - func setup, slow, at the round's start
     - hold at the round's start, slow / typ / fast
   * - 9_1 shift
     - 864
     - (shift +2.592 ns)
     - -0.092 / -0.160 / -0.207 ns
   * - 9_2 func
     - 7
     - -0.578 ns
     - +0.250 / +0.127 / +0.059 ns
   * - 9_3 func, typ alone
     - 355
     -
     - typ -1.542 ns (the paths into ``clk_link``)
   * - 9_4 func, fast alone
     - 8
     -
     - fast +0.059 ns
   * - 9_5 shift
     - 5
     -
     - +0.291 / +0.172 / +0.057 ns
   * - 9_eco func, slow, full route
     - 0 (46 nets changed by sizing)
     - +0.037 ns after the route
     - slow +0.234 ns
   * - 9_6 electrical
     - sizing only, one repair
     - +0.178 ns before sizing, +0.402 ns after
     - every mode and corner at least +0.062 ns

Sign-off::

    FAIL  goals        8 of 9 items passed, 0 s
            fail wire_length_um: 3.2248e+06 (at most 3.2e+06)
    SIGNOFF FAIL dhp (not signed off): 28 passed; failed: goals

Every other check passes: setup +0.402 / +2.591 ns (shift), hold +0.085 ns
(func, bist) and +0.062 ns (shift) at fast, ``lnk_data`` hold +0.208 ns,
clock slew 85.9 ps, power 50.81 mW, IR 0.32%, DRC 0, LVS clean, gatesim 24 of
24, mutants 27 of 30 (survivors 13, 16 and 28). ``signoff run --only routing``
on ``t9`` gives release 2.1 rebuilt here 3.1777e6 um, so the change costs
about 47,000 um (1.5%), spread over Metal2 to Metal5 (+7.6, +14.4, +14.2 and
+10.9 thousand um), with 748 long-wire buffers against 737. The gate
distribution nets themselves are short (``units_reset`` drives 1,299 um over
26 loads), and the rest was not traced to any net. We found no change that
would recover it and rests on a cause, so the goal is listed as missed.

Own checks: everything passes but two. ``check-async-clear`` passes (no
endpoint left to time under the case, settled 27.6 ns before H+5, hold at H
+1.368 ns, lanes' margin +15.1 ns). ``flow/check_clock_gates.py`` fails on
one gate::

    FAIL 1 gates with leaf buffer over 40 um from its gate, first clock_gate_310

``clock_gate_310`` gates ``u_cmd``'s payload register, unchanged by the
release, and its leaf buffer ``clock_leaf_464`` stands 16.3 um right of and
26.5 um below it (42.8 um). The tree stage puts both on the centroid of the
leaf's flops, and legalization moved them apart; nothing in the flow holds
them within the check's 40 um. The port traces are as in release 2.1: at zero
delay the final netlist differs from the RTL in ``bist`` from 42,282,549 ps,
which ends the target, so the comparison with release 2.0's RTL ran by hand
(12 of 12 as predicted), and ``make check-port-trace-sdf`` to 200 us differs at
slow from 579,213 ps in both runs and at fast from 39,582,333 ps (``bist``) and
76,218,597 ps (``linkreset``).

After sign-off ``make check-sdf`` passed (scan flush at slow and fast, BIST
done 5,652 core cycles after ``bist_en`` at fast and 5,653 at slow), ``make
views`` wrote and read back all 13 views, and ``make power-report`` wrote the
unit split and ``doc/images/ir_map_2_2.png`` (grid load 38.78 mW).
