Runs
====

One line a run that decided something. Flow runs are timed at the slow
corner with 5% derates; ``s`` runs are sign-off runs, whose slack is the
worst over every mode at that corner. Cells are placed instances without fill,
I/O cells or diodes. The record of each run is the file named in its last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - f1 trial, 32 bins, no setup repair
     - ``f990aef``
     - detailed placement
     - -9.6
     -
     -
     -
     -
     -
     -
     - r02
   * - f2 trial, 32 bins
     - ``f990aef``
     - detailed placement
     - -0.291
     - -0.55
     - not run
     - not run
     - not run
     - 747,159
     - 41,118
     - r02
   * - e1 early sign-off
     - ``c1ee33d``
     - synthesized netlist
     - -3.84 (ideal clocks)
     -
     -
     -
     -
     -
     -
     - r03
   * - f3 first pass, 16 bins
     - ``b11214d``
     - GDS
     - -3.78 (func), -5.36 (shift recovery)
     - -344 (func)
     - -0.164
     - 0
     - 0 (router), deck not finished
     - 812,895
     - 43,750
     - r06
   * - s2 second pass, full sign-off
     - ``b05f05c``
     - GDS, every check
     - -1.79 (func)
     - -88.3 (func)
     - -0.696 (shift), -0.215 (func)
     - 0
     - 0 (router), 12 rules of the kit's deck
     - 806,849
     - 43,157
     - r07
   * - s3 third pass, full sign-off
     - ``f73e42e`` RTL, ``8c8de9e`` fill
     - GDS, every check
     - -2.10 (func)
     - -98.0 (func)
     - -0.376 (shift), -0.166 (func)
     - 0
     - 0 (router), 6 rules of the kit's deck
     - 822,390
     - 43,702
     - r08
   * - p4 closure pass, fitted wire model, ECO stage
     - ``d035376`` RTL, flow to ``c78ecfd``
     - final database (GDS stopped)
     - -0.643 (func, flow extraction)
     -
     - 0.006 (func, fast), shift repaired in the ECO
     - 0
     - 0 (router)
     -
     -
     - r11
   * - wire model fit on the ``s3`` database
     - ``63266ff``
     - extraction only
     - -2.095 (equal to sign-off)
     -
     - -0.166 (equal to sign-off)
     -
     -
     -
     -
     - r09
   * - DRC rebuild from the ``s3`` grid
     - ``e1b6773``
     - GDS, sign-off's drc step
     -
     -
     -
     - 0
     - the six rules of ``s3`` clean, ``pSD.b`` 1
     -
     -
     - r10
   * - s4 release candidate, full sign-off
     - ``51435eb``
     - GDS, every check
     - -0.550 (func, bist)
     - -1.05 (func)
     - met; removal -0.780 (link reset)
     - 0
     - 4 (``TM2.b``)
     - 816,404
     - 42,324
     - r12
   * - p5 candidate
     - ``67a1279``
     - global route (crash)
     -
     -
     -
     -
     -
     -
     -
     - r12
   * - s5 the s4 build with the ECO of ``ae5692b``
     - ``ae5692b``
     - GDS, every check
     - -0.206 (func, bist)
     - -0.34 (func)
     - 0.037
     - 0
     - 4 (``TM2.b``)
     - 816,095
     - 42,295
     - r12

   * - s6 release candidate, sign-off cut off by a machine stop
     - ``4b48c93``
     - GDS, sign-off unfinished
     - -0.162 (func, bist)
     - -0.19 (func)
     - 0.049 (flow, fast)
     - 0
     -
     -
     -
     - r12
   * - s7 ``s6`` again from an empty build folder
     - ``4b48c93``
     - GDS, every check
     - -0.162 (func, bist)
     - -0.19 (func)
     - 0.035
     - 0
     - 0
     - 815,600
     - 40,316
     - r12
   * - p6 far-sink leaves, macro output buffers, chains out at the tree
     - ``8a9b481``
     - GDS, slack, clocks and electrical
     - -0.660 (func, bist)
     - -8.29 (func)
     - 0.038
     - 0
     - not run
     -
     - 40,557
     - r12
   * - s8 release candidate
     - ``502533e``
     - GDS, every check
     - -0.043 (func, bist)
     - -0.08 (func)
     - 0.038
     - 0
     - 0
     - 821,510
     - 40,649
     - r12
   * - s9 release candidate
     - ``ffa00e7``, ``c72b196``
     - GDS, every check
     - +0.120
     - 0
     - 0.050
     - 0
     - 0
     - 821,577
     - 40,649
     - r12
   * - s10 the s9 build with the ECO of ``4d8bf34``: ``SIGNOFF PASS``
     - ``4d8bf34``
     - GDS, every check
     - +0.183
     - 0
     - 0.045
     - 0
     - 0
     - 825,039
     - 40,894
     - r12
   * - s11 release run from an empty build folder: ``SIGNOFF PASS``
     - ``9d17ca0`` (flow of ``4d8bf34``)
     - GDS, every check
     - +0.170
     - 0
     - 0.028
     - 0
     - 0
     - 825,004
     - 40,890
     - r12
   * - q1 trial, data-flow order, own core tree
     - ``d924602``
     - global route
     - -0.54 (ideal clocks)
     - -1.21
     - +0.08
     - 0
     - not run
     - 788,041
     - 40,254
     - r13
   * - q2 trial, interleaved ring and FIFO
     - ``d924602``
     - global route
     - -0.58 (ideal clocks)
     - -5.38
     - +0.08
     - 0
     - not run
     - 796,797
     - 40,773
     - r13
   * - p7 candidate, new floorplan and tree
     - ``d924602``
     - sign-off
     - +0.003
     - 0
     - -0.002 (typ)
     - 0
     - 1
     - 808,974
     - 40,900
     - r13
   * - p8 candidate, BIST check stage per macro
     - ``9174673``
     - sign-off
     - +0.176
     - 0
     - +0.021
     - 0
     - 0
     - 810,794
     - 41,011
     - r13
   * - s12 release candidate
     - ``8b426dd``
     - sign-off
     - +0.148
     - 0
     - +0.009
     - 0
     - 0
     - 811,050
     - 41,026
     - r13
   * - s13 release 1.1
     - ``277eec4``
     - sign-off, ``SIGNOFF PASS``
     - +0.215
     - 0
     - +0.011
     - 0
     - 0
     - 812,632
     - 41,037
     - r13
   * - g1 trial, gate copies driving their sinks
     - ``01c9a04`` (working tree)
     - global route
     - +0.01
     - 0
     - +0.06
     - 0
     - not run
     - 748,153
     - 33,916
     - r14
   * - g2 trial, two-stage leaves
     - ``4de5f06`` (working tree)
     - global route
     - +0.24
     - 0
     - +0.08
     - 0
     - not run
     - 752,150
     - 34,292
     - r14
   * - g5 trial, own link tree, divider fed from the link arm
     - ``4de5f06``
     - global route
     - +0.18
     - 0
     - +0.08
     - 0
     - not run
     - 751,646
     - 34,296
     - r14
   * - r1 candidate, clock gates
     - ``79ec275``
     - sign-off, fail
     - -0.153
     - -0.634
     - +0.048
     - 0
     - 0
     - 770,347
     - 34,804
     - r14
   * - r2 candidate, gate enables repaired
     - ``37c2d0a``
     - sign-off, ``SIGNOFF PASS``
     - +0.198
     - 0
     - +0.055
     - 0
     - 0
     - 775,333
     - 34,931
     - r14
   * - r3 candidate, link leaves split
     - ``2cf4ef6``
     - sign-off, ``SIGNOFF PASS``
     - +0.257
     - 0
     - +0.058
     - 0
     - 0
     - 775,335
     - 34,918
     - r14
   * - r4 release 1.2
     - ``ddcbae8``
     - sign-off, ``SIGNOFF PASS``
     - +0.257
     - 0
     - +0.058
     - 0
     - 0
     - 775,335
     - 34,918
     - r14
   * - r5 release 1.2 rebuilt in a clean clone
     - ``168db3d``
     - GDS (``make gds``), sign-off not repeated
     - +0.117 (flow's final report)
     -
     - +0.058 (flow, fast)
     - 0
     - 0 (router)
     -
     -
     - r15
   * - r5 release 1.3 ECO on it
     - ``9eb9535``
     - ECO sign-off, ``SIGNOFF FAIL`` (``equiv``, ``frozen``, hold, power)
     - +0.021
     -
     - -0.0001
     - 0
     - 0 (router)
     -
     -
     - r15
   * - e6 release 1.3 trial on r5's release 1.2 database
     - ``491b8ad`` to ``028e7a0``
     - final; sign-off ``slack`` and ``frozen`` (pass) only
     - -0.295
     -
     - +0.052
     - 0
     - 0 (router)
     -
     -
     - r16
   * - r6 release 1.2 rebuilt in a clean clone
     - ``604101b``
     - GDS (``make gds``), sign-off not repeated
     - +0.257 (flow's final report)
     -
     - +0.054 (flow, fast)
     - 0
     - 0 (router)
     -
     -
     - r16
   * - r6 release 1.3 ECO on it, trial
     - ``9d2dbaa`` to ``028e7a0``
     - final; sign-off ``slack`` and ``frozen`` (pass) only
     - -0.100
     -
     - -0.004
     - 0
     - 0 (router)
     -
     -
     - r16
   * - r6 fix round trial (route on kept global routes)
     - the route scope of ``69bc919``, margins 0.15 and 0.08 ns
     - fix round; sign-off ``slack`` and ``frozen`` (pass) only
     - +0.074
     -
     - +0.010
     - 0
     - 0 (router)
     -
     -
     - r16
   * - r7 release 1.3 ECO on r6's transplant
     - ``028e7a0``, ``69bc919``
     - ECO sign-off, ``SIGNOFF OPEN`` (``goals``: setup and hold targets)
     - +0.039
     - 0
     - +0.020
     - 0
     - 0
     - 786,856
     - 37,837
     - r16
   * - t0 release 1.3 RTL, 300 um wire-length rule
     - ``140bf16``
     - global route
     - +0.28
     - 0
     - +0.05
     - 0
     -
     -
     - 36,205
     - r17
   * - t1 no wire-length rule
     - ``140bf16`` with the rule taken out
     - global route
     - +0.29
     - 0
     - +0.08
     - 0
     -
     -
     - 33,118
     - r17
   * - t2 1000 um wire-length rule
     - ``140bf16`` with a 1000 um rule
     - global route
     - +0.21
     - 0
     - +0.05
     - 0
     -
     -
     - 33,299
     - r17
   * - t3 flow without the rule, to sign-off
     - ``7210540``
     - sign-off, ``SIGNOFF FAIL`` (``electrical``, ``record``); port skew own check fails
     - +0.271
     - 0
     - +0.052
     - 0
     - 0
     - 751,544
     - 34,551
     - r17
   * - t4 fixes of t3
     - ``9d59f96``
     - first ECO round, EST-0104
     -
     -
     -
     -
     -
     -
     -
     - r17
   * - t5 CI flow with spare cells
     - ``804863f``
     - detailed placement, CI checks pass
     -
     -
     -
     -
     -
     -
     -
     - r17
   * - r8 release 2.0, first release run
     - ``804863f``
     - first ECO round, EST-0104
     -
     -
     -
     -
     -
     -
     -
     - r17
   * - r9 release 2.0 release run
     - ``7cb3d1e``
     - sign-off, ``SIGNOFF FAIL`` (``electrical``, one net in shift); own checks pass but the port traces
     - +0.299
     - 0
     - +0.095
     - 0
     - 0
     - 773,098
     - 35,739
     - r17
   * - r10 test pads' nets kept out of repair
     - ``570cd70``
     - sign-off stopped, ``slack`` (shift hold -0.043) and ``electrical`` failed
     - +0.299
     -
     - -0.043
     - 0
     -
     -
     -
     - r17
   * - se2 scan enable tree on r9's placement
     - ``4b11f49`` (trial clone)
     - sign-off ``timing``, ``electrical`` (no GDS): no electrical miss
     - +0.331
     - 0
     - +0.099
     - 0
     -
     -
     -
     - r18
   * - eco b estimates and second shift round on r9's route
     - ``4b11f49`` (trial clone)
     - sign-off ``timing``, ``electrical``: no electrical miss, setup under the goal
     - +0.137
     - 0
     - +0.084
     - 0
     -
     -
     -
     - r18
   * - t7 merged flow on r9's placement
     - ``4b11f49``
     - sign-off ``timing``, ``electrical`` (no GDS)
     - +0.304
     - 0
     - +0.087
     - 0
     -
     -
     -
     - r18
   * - r11 release 2.1, first build
     - ``687d6a0``
     - placement, setup repair aborted in OpenSTA
     -
     -
     -
     -
     -
     -
     -
     - r18
   * - r11 release 2.1, second build
     - ``e8448fd``
     - sign-off, ``SIGNOFF FAIL`` (``slack``, ``goals``)
     - +0.058
     - 0
     - -0.118
     - 0
     - 0
     - 778,480
     -
     - r18
   * - t8 timing repair on r11's routed database
     - ``823b8ea`` (trial clone)
     - electrical stage, no miss after two repairs
     - +0.289
     - 0
     - +0.071
     - 0
     - 0
     -
     -
     - r18
   * - r12 release 2.1 release run
     - ``823b8ea``
     - sign-off, ``SIGNOFF PASS``
     - +0.247
     - 0
     - +0.086
     - 0
     - 0
     - 778,624
     - 35,574
     - r18
   * - t9 release 2.1 rebuilt for the clear check
     - ``29d2571``
     - sign-off timing and routing only; ``check-async-clear`` fails
     - +0.311
     - 0
     - +0.081
     - 0
     - not run
     -
     -
     - r19
   * - t10 release 2.2 RTL, trial
     - ``288f0e9``
     - electrical stage (unrouted hold cell nets); with ``81bb0ec``'s stage, sign-off, ``SIGNOFF FAIL`` (``goals``: wire length)
     - +0.305
     - 0
     - +0.063
     - 0
     - 0
     - 786,372
     - 36,223
     - r19
   * - r13 release 2.2, first build
     - ``97ce161``
     - electrical stage, DPL-0033
     - +0.306
     -
     - +0.055
     - 0
     -
     -
     -
     - r19
   * - r14 release 2.2, second build
     - ``81bb0ec``
     - GDS, stopped
     - +0.315
     - 0
     - +0.063
     - 0
     -
     -
     -
     - r19
   * - r15 release 2.2 release run
     - ``0e07ecd``
     - sign-off, ``SIGNOFF FAIL`` (``goals``: wire length 3.2248e6 um)
     - +0.402
     - 0
     - +0.062
     - 0
     - 0
     - 782,210
     - 35,805
     - r19
   * - t11 grid stage of release 2.2's flow, streamed
     - ``687db15``
     - pad straps, GDS of that stage; ``check-pad-ring-drc`` fails (TV2.a, TV2.b)
     -
     -
     -
     -
     -
     -
     -
     - r20
   * - t12 grid stage with the pad strap fix, streamed
     - ``c6465aa``
     - pad straps, GDS of that stage; ``check-pad-ring-drc`` passes
     -
     -
     -
     -
     -
     -
     -
     - r20
   * - r16 release 2.3 release run
     - ``c6465aa``
     - sign-off, ``SIGNOFF OPEN`` at ``6a8fa0b`` (``goals``: wire length 3.2250e6 um); at ``9896eab`` ``SIGNOFF FAIL`` (``faults``: expected text)
     - +0.275
     - 0
     - +0.093
     - 0
     - 0
     - 782,384
     - 35,805
     - r20
   * - t13 flow build for sign-off's drc at the pad cells
     - ``43a2914`` (flow inputs of ``c6465aa``)
     - GDS; sign-off's drc alone on it with ``tests/faults/bond_pad_vias.py`` planted: passes, 0 markers
     -
     -
     -
     -
     -
     -
     -
     - r20
