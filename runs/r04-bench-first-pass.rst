First pass of the top-level bench
=================================

The bench was written from the interface and the specification while the RTL
was being written, and was first run on the whole chip at commit ``d8aae0e``.
Eleven of the twelve runs passed. The overwrite run failed::

    249890.8 ns: data frame 3, trigger 6, 0 words, miss
    ERROR trigger 6 of frame 3: miss, expected data

Frames 3 and 4 were both at the hit limit and filled the ring exactly, so
frame 3's first word was not yet overwritten when its trigger arrived. The
frame manager answered with a miss, because it starts a copy only when the
frame's first word is at least eight words ahead of the writer. The margin is
needed: between the age test and the copy's first read the writer can still
write a record of up to four words, and a copy started at the writer's heels
would read words of the next frame. The interface did not state the margin,
so the bench expected data.

Fix: the interface now states the eight-word margin (Triggers and the frame
copy), and the overwrite run expects a miss for frame 3 and four misses in
all. All twelve runs then passed, and ``signoff run --only
lock,design,bench`` reported bench 16 of 16 items in 30 s with
``bench_row_cycles=76``.

A second look ran every run from a random start state
(``+verilator+rand+reset+2``). The FIFO and pointer assertions fired at the
first clock edge, before the asynchronous reset had acted, because they were
not disabled during reset. Every RTL assertion is now qualified with its
unit's reset (commit ``1cdb679``), and the bench gives ``rst_n`` a falling edge
just after time 0. With some seeds an assertion still fires at the first edge,
because Verilator applies an asynchronous reset that is already low at time 0
only at the next clock edge, after the assertion has sampled. The sign-off
bench therefore starts from Verilator's zero state; random start states are
left to sign-off's gate-level simulation.
