Early select check and ERROR bench on release 2.0
=================================================

The checks of ``make bench-checks`` (doc/verification.rst, sections Early select check and ERROR around resets and clears) ran on release 2.0's RTL, which commits 379012e and cbcf742 leave unchanged, in the CI run of a clean checkout of commit 81d594a (``.ci/run``, empty HOME, 907 s in all). The lines below are from that run's build/signoff/bench_checks.log.

Early select check
------------------

Every locked bench run passed with the checker bound, at 1,000 ps and at 909 ps::

  PASS test=workload: uses 7168 (mb 3584, tag 3584), smallest distance 20 cycles (mb 165, alpha 20, r 27, modulus 182), violations 0, 0.2 s
  PASS test=starve: uses 768 (mb 384, tag 384), smallest distance 20 cycles (mb 165, alpha 20, r 30, modulus 182), violations 0, 0.1 s
  PASS test=no_selection: uses 512 (mb 256, tag 256), smallest distance 20 cycles (mb 165, alpha 20, r 30, modulus 182), violations 0, 0.1 s
  early-select: 12 of 12 runs passed (design.json, rtl, build 179.7 s, runs 2.5 s)
  early-select: 12 of 12 runs passed (design_1g1.json, rtl, build 178.0 s, runs 2.3 s)

The smallest write-to-read distance is alpha's, 20 cycles in every run, which is the specification's minimum with no margin. Nothing in release 2.0 is wrong in these runs, so no row was added to signoff/pending for the checker.

The faults were caught::

  early-select: violation at 9204.5 ns, cycle 9204, correct_r r[0][0]: holds 42b2fd6, the store holds 4a38c6c
  early-select-fails: tests/faults/early_select_current_tag.patch failed on the checker
  early-select: violation at 9196.5 ns, cycle 9196, mb_selected mb[1]: read early for index 0
  early-select-fails: tests/faults/early_select_current_index.patch failed on the checker
  early-select unit: the normal stream passed and +early_write failed on the checker

ERROR bench
-----------

::

  MISS clear_frame_alone seed 1: error clear_frame_alone: 208 checks, 2 failed (same-cycle points hit: 2), FAIL at 372600 ps: offset 1, set -1 cycles from the clear: bit 0 reads 1, expected 0
  error-resets: 72 passed, 16 listed misses, 0 failed of 88 runs in 1 s
  no_selection_set: error-resets: 8 passed, 16 listed misses, 64 failed of 88 runs in 1 s
  no_selection_priority: error-resets: 56 passed, 16 listed misses, 16 failed of 88 runs in 2 s
  error-test-fails: both loader copies were rejected
  bench checks passed

Nine of the eleven cases pass at all eight seeds. clear_frame_alone and clear_both_frame_set fail at every seed, each at the two sweep points at which the bad beat is accepted one core cycle before the clear reaches the core side. The interface manual counts that framing error in its beat's cycle, before the clear, so FRAME should read 0 afterwards, but it reads 1. In the RTL the input port registers its framing error and the loader sets FRAME from that register, one cycle after the beat, which is the clearing cycle, where the set wins. The same-cycle points themselves pass. Release 2.0 is therefore not correct in this case at either grade. The two cases are listed misses under error-resets in signoff/pending, and the fix, a framing error set in its beat's cycle or a manual rule that counts it one cycle later, is left to a release of its own.

Two changes followed this run. make bench-checks now runs the 909 ps runs from the same build as the 1,000 ps runs and builds the faults beside them, and it then took 9 minutes 11 s alone in the working checkout (commit a9451b6, the Verilator build of the bench with the checker 264.8 s beside the two fault builds), with the same results. The ERROR runner was changed (commit 949f225) so that a listed case counts as a miss only when every failure holds the text that its row quotes. On the same RTL it gives ``error-resets: 72 passed, 16 listed misses, 0 failed of 88 runs``, and with a row quoting bit 1 instead ``72 passed, 8 listed misses, 8 failed``.

Release run with the listed misses
----------------------------------

The rows of signoff/pending have the project's own key, so the sign-off command does not judge them. To show that they leave release 2.0's sign-off as it was, ``signoff run --release`` ran on a clean clone of commit c12f4bd, with the release build of signoff-11 as its build folder (final database cc9ed1bb...), both configurations side by side at four jobs each (about 32 minutes)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sru: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS sru_1g1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no locked files beside it, so lock was not applicable there. ``signoff lock`` passes in the working checkout.

Not run
-------

The checker is bound to RTL names, so the netlists were not checked. The ERROR bench moves the reset pins 100 ps after an apb_clk edge in every case, so a served read after a core reset alone and PSLVERR after both resets together were never seen.
