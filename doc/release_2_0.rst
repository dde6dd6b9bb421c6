Waikato-DHP release 2.0 plan
============================

Release 2.0 is the chip implemented again from synthesis with release 1.3's
function in the RTL. Release 1.3 changed four reset behaviours as an ECO on
release 1.2's routed database (Waikato-DHP release 1.3 ECO plan). Its RTL,
unit-bench, bench and model patches are now part of ``rtl/``, ``tb/`` and
``model/``, and the top-level bench is the one in the specification's lock.
The pins, pads, die, macro places, clock gates and clock trees stay as in
release 1.2. Three things change in the implementation: the flow no longer
buffers every wire by length, the core gets spare cells for metal-only ECOs,
and the timing margins of release 1.2 come back.

Long wires
----------

Release 1.2 (run ``r4``) has 3,757 long-wire buffers (``wire*``), most of them
``sg13g2_buf_4``, about 49,000 um2 in all. ``flow/wire_census.py`` follows
each one back through the buffers to the net that it repairs, and sorts that
net by the named cells within two gates of it. Trial ``t0`` is release 1.3's
RTL through the release 1.2 flow, counted at global route.

.. list-table::
   :header-rows: 1

   * - Class
     - ``r4``, buffers (nets)
     - ``t0``, buffers (nets)
     - ``t1``, buffers (nets)
   * - pedestal write data and address
     - 874 (191)
     - 837 (167)
     - 215 (112)
   * - pedestal read data to the subtract stage
     - 404 (234)
     - 497 (279)
     - 94 (61)
   * - hit ring reads to the FIFO (frame copy)
     - 352 (118)
     - 343 (104)
     - 56 (52)
   * - row buffer reads to the second pass
     - 256 (100)
     - 255 (106)
     - 37 (24)
   * - memory BIST address, controls and compare
     - 341 (78)
     - 376 (68)
     - 86 (58)
   * - pads and test controls
     - 179 (28)
     - 150 (22)
     - 10 (7)
   * - reset trees
     - 88 (7)
     - 80 (5)
     - 0
   * - other (mostly between the common-mode unit, the frame manager and the receiver)
     - 1,263 (564)
     - 1,250 (572)
     - 203 (165)
   * - total
     - 3,757 (1,320)
     - 3,788 (1,323)
     - 701 (479)

Every large class is a word that the floorplan spreads across the core. The
four pedestal banks fill the 3.5 mm width that the south pads set, so one
upload word reaches all four, and each bank's 64-bit read runs to the
subtract stage at the middle. The frame copy moves every bit 1571 um from the
ring to the FIFO, and the BIST controller reaches all ten macros. We looked
at the RTL cures for the two largest classes and took neither.

* Pedestal write data. Synthesis merges the four banks' equal write
  registers into one, which drives all four banks. A register per bank,
  loaded only on its own bank's writes and placed beside it, does not shorten
  anything, because the upload word then runs from the upload register to the
  four bank registers over the same 3.3 mm. Only a narrower broadcast would
  (the upload's bytes to an assembly register at each bank). That costs
  about 224 scan flops (four 56-bit assembly registers, 15,400 um2 of
  ``sg13g2_sdfrbp_1``) and their clock power, against 874 buffers of about
  11,400 um2 in release 1.2 and 215 (about 2,800 um2) without the length rule.
* BIST fail map. Gathering the compare by macro row needs a register at
  each wrapper, which moves the fail flag one cycle later at ``lnk_data[1]``,
  so the port traces of the ``bist`` run would differ from release 1.3's.
  The interleaved macro order for the frame copy was judged in release 1.1
  and lost on the other paths (Waikato-DHP floorplan, Bands and macros).

The common cause is in the flow. ``flow/place.tcl`` and ``flow/stitch.tcl``
buffered every wire longer than 300 um, and the resizer warns that any limit
under 3,397 um adds delay here::

  [WARNING RSZ-0065] max wire length less than 3397u increases wire delays.
  [INFO RSZ-0037] Found 1148 long wires.
  [INFO RSZ-0038] Inserted 6317 buffers in 1533 nets.

Without the rule, repair buffers only what slew, capacitance and the fanout
limit of 8 need, and timing repair does the rest. Trial ``t1`` (no limit) and
trial ``t2`` (a 1000 um limit) ran from the same RTL to global route:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - ``t0`` (300 um)
     - ``t1`` (none)
     - ``t2`` (1000 um)
   * - long-wire buffers
     - 3,788
     - 701
     - 862
   * - buffers and delay cells, area
     - 10,857, 150,421 um2
     - 7,770, 110,958 um2
     - 7,951, 114,870 um2
   * - standard cells
     - 36,205
     - 33,118
     - 33,299
   * - global-route wire
     - 4.02 m
     - 3.85 m
     - 3.88 m
   * - worst ``clk_core`` setup slack after repair
     - +0.28 ns
     - +0.29 ns
     - +0.21 ns

Release 2.0 builds without the limit. The RTL keeps release 1.3's logic, so
no RTL change is needed for the long wires.

Spare cells
-----------

The core gets islands of spare cells so that the next functional change can
be metal-only. Each island holds one scan flop with reset, an inverter, a
NAND2, a NOR2, a 2:1 multiplexer and an AND-OR gate, with one tie-high and one
tie-low cell for their inputs. The islands stand on a grid that puts every
kind within 200 um (along x plus along y) of every logic cell. Their
kinds, count, pitch, names and the metal-only method are in Waikato-DHP
floorplan, Spare cells, and ``signoff/checks/spare_cells.py`` checks the
distance on the final database.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Release, run
     - Worst setup, slow
     - Worst hold, fast
   * - 1.2, ``r4``
     - +0.257 ns
     - +0.058 ns, ``u_link.hold_q`` to the link reset synchronizer
   * - 1.3, ``r7``
     - +0.039 ns, ``u_regs.link_reset`` to ``u_link.word_q[13]`` through a hold multiplexer
     - +0.020 ns, ``u_link.divider_q`` to ``u_link.link_count_q[0]``

Release 1.3 lost its margins to the ECO, not to its logic. Its correction
cells went into rows that were full, next to start cells that could not move
or grow, and every route after a repair round took 0.03 to 0.4 ns of setup and
up to 0.08 ns of hold back. Release 2.0 places, sizes and repairs the new
logic with the rest. In trial ``t0`` the worst ``clk_core`` path at global
route after repair is +0.28 ns, on pedestal bank 2's BIST data, and
``u_regs.link_reset`` to ``u_link.word_q`` is no longer among the worst. For
hold, the shift round and the round with the fast corner alone now keep
0.1 ns to spare (0.05 ns before), so the last route's loss stays inside the
target. The pedestal read path keeps its place beside the banks
(Waikato-DHP floorplan, Bands and macros). The release run ``r9`` ended at
+0.299 ns of setup at slow and +0.095 ns of hold at fast in every mode (run
record Release 2.0 runs).

Function
--------

The final netlist must show, in every run of the locked bench, the same port
traces as release 1.3's RTL at commit ``140bf16`` (``make check-port-trace``).
The four behaviours' cases are in the locked bench, so sign-off's ``bench``
and ``gatesim`` run them on the RTL and the netlists. The survivors of
sign-off's mutant draw get better tests (Waikato-DHP test results, Mutant
survivors).
