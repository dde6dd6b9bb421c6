Mutants and coverage
====================

The first landing run of coverage and mutants (commit ``ba2dd8c``, 32 bins)
passed both checks with five survivors. They were read one by one:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
     - Action
   * - 12: ``u_frame.u_ring.bist_a_wen_q`` inverted
     - Only the BIST sees it. The controller drives the expected word on the
       data pins during reads, so a read turned into a write stores and
       returns the expected word, and the march passes.
     - listed; a test would need a macro with a fault, which the bench cannot plant
   * - 17: ``u_rx.u_alive_sync.meta`` never reset
     - The flop follows its input within one cycle, and every reset lasts many
       cycles, so no output differs after a reset of the specified length.
     - listed
   * - 20: ``test_mode`` stuck at 0 in the link reset mask
     - A real gap: no run checked that test mode masks the soft resets.
     - the linkreset run now holds a copy with ``link_reset``, raises
       ``test_mode`` and checks the discard (commit ``64a1791``); caught since
   * - 29: ``u_link.next_valid_q`` never reset
     - The link holds its framer in the halt state after a reset, which clears
       the flop before it is read.
     - listed
   * - 104: a write-enable bit of the common-mode token queue stuck at 1
     - The bit is bit 12 of a frame number, which a short run never reaches.
     - listed (a long counter)

After the change (commit ``64a1791``, 16 bins) the run gave::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 247 s

with survivors 12, 17, 29 and 104 as read above: 27 of 30 caught over all
modules and 19 of 20 in control logic.

The pedestal unit's extra stage (commit ``f73e42e``) moved the draw. The run
on that commit passed with 26 of 30 over all modules and the same control
figure. The new survivor, 18, makes the comparison ``bin <= i`` of the
histogram increment always true; with 16 bins a 4-bit bin index is at most 15,
so at ``i = 15`` the comparison is always true anyway and no output can
differ. The proof did not settle within its time, so the tool counts it as a
survivor. The bar is met exactly, with no margin.
