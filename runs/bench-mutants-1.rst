Bench and first mutants run
===========================

The bench (twelve runs, ``SKEW_WINDOW`` 4) passes signoff's design and bench
checks at both levels, with both figures met. The mutants check was then run
once at each level, with the tool's own draw::

   PASS  bench        15 of 15 items passed, 81 s
   figures: bench_slice_events_per_kcycle=2000 bench_wavefront_hop_cycles=4

   lbist_hub   FAIL  mutants  0 of 2 items passed, 1113 s
        fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent)
        fail control: 40 % (at least 70), 8 of 20 caught (1 others proved equivalent)
   lbist_slice FAIL  mutants  0 of 2 items passed, 355 s
        fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
        fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Cause
-----

At the hub level the draw falls on one copy of the slice at a time, so a
mutant that breaks one wire's run counter or alive bits in ``u_slice2`` shows
only where a run checks that slice's alignment wire by wire. The runs checked
per-wire alignment and histogram counts in a few slices only. At both levels
most survivors sit in the checker: the run counters that make the marks, the
frame-code votes, and the window's decision state. A broken run counter on a
wire that is never the earliest changes no anchor, so only a run in which
that wire alone can anchor shows it. Some survivors are in the picker's
round-robin masks, the log RAM's data bits, the bank address bits and the
summary's flit select.

Two survivors are in logic that the specification says cannot act: the
histogram's saturation and record bit 19, since a class has at most 32,767
words and the counts clear in every group.

Fix
---

Better tests, not design changes: per-wire alignment and delay checks in
every slice, runs in which one chosen wire of each slice is the only one
that can anchor, and picker, log and histogram checks on every slice. The
draw and the design stay as they are.

The bench gained solo groups (one chosen wire of each slice is the only one
that can anchor, align and vote), vote groups that move the frame-code
majority by one wire, the picker pattern on every slice, byte-by-byte
pending and log patterns, long PRBS classes for the upper cycle bits,
training timeouts on five slices, a late last March read, and register
aliasing checks. The second run, same draw::

   lbist_hub    mutants  all 29 of 30 (96.7%), control 17 of 20 (85%)
   lbist_slice  mutants  all 29 of 30 (96.7%), control 17 of 20 (85%)

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after (bar 85%)
     - control, before
     - control, after (bar 70%)
   * - ``lbist_hub``
     - 60%
     - 96.7%
     - 40%
     - 85%
   * - ``lbist_slice``
     - 73%
     - 96.7%
     - 65%
     - 85%

Each remaining survivor is judged in the bench's survivor notes
(``tb/mutant_survivors.rst``). One is testable but not tested: in the slice,
run counters that stop in the decision cycle delay lock by one frame in a
rare case, which needs a cycle-exact model of the anchor search. The solo
groups cover marks on 32 chosen wires a slice, so a mark mutant on another
wire, at another seed, could survive. The bench runs take 26.4 s together
under signoff, against the 40 s limit.

Not run: coverage, which is held from RTL freeze on.
