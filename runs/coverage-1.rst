First coverage run
==================

The coverage check runs the twelve bench runs of ``designs/lbist_hub.json``
and ``designs/lbist_slice.json`` with line and branch coverage, and needs 90%
of each. At the slice level the bench is the top bench, with every copy of
the slice counted as one module. At the hub level the slice's modules count
as well, since the top's RTL list holds them. We ran it at both levels as the
RTL was about to freeze::

   signoff run signoff/lbist_hub.toml --only coverage -j 4 --out build/cov/hub
   signoff run signoff/lbist_slice.toml --only coverage -j 4 --out build/cov/slice

First figures
-------------

Both levels were over the bar on the first run. The check failed only on
its pending item, because nothing fails under the rows ``lbist_hub:coverage``
and ``lbist_slice:coverage`` in ``signoff/pending``::

   lbist_hub    lines 99.439 % (at least 90), 1240 of 1247 covered
                branches 97.927 % (at least 90), 567 of 579 covered
   lbist_slice  lines 99.529 % (at least 90), 634 of 637 covered
                branches 98.182 % (at least 90), 270 of 275 covered
   fail pending/*: nothing fails under the pending row lbist_hub:coverage: remove the row

The points not reached fell into three groups:

- logic that no input can reach (histogram saturation, two case defaults on
  fully decoded state registers, one branch of the AXI read offer);
- behaviour that the bench never produced although the specification allows
  it: a drain that must wait for the receive side, an AXI master that holds
  ``bready`` or ``rready`` low, and a read of the unmapped slice words 0x018
  to 0x01F;
- saturation of the three 16-bit top counters (``MARCH_FAIL_COUNT``,
  ``MARCH_DROPPED``, ``WF_DROPPED``).

Bench changes
-------------

Each change is a check of the interface specification, not a path through
the RTL:

- The training run now garbles slice 2's link for 700 cycles, so slice 2
  hunts while slice 3 has long locked. One end then starts its classes only
  after it has seen the other's start code, some tens of cycles later. A
  burst on all even wires at the far end's last PRBS word keeps the earlier
  end's picker busy past its own last gap, so its drain waits for the
  receive side and every event, as the link test sequence requires. The
  histogram of a burst wire is checked at both ends.
- The registers run holds ``bready`` and ``rready`` low at random (60%) while
  it reads the slice reset values, and reads the unmapped slice words 0x018
  and 0x01F, which must return 0 without error.

The garble in the link model had to be fixed first. It was timed by the
receive cycle, so near the end of the stretch a wire with a longer delay saw
clean frame words that an earlier wire had seen inverted. The slice then
anchored on the late wires and aligned only wires with delays 2 and 3, while
the model expected every healthy wire::

   BENCH FAIL SUMMARY slice 2 group 0: 0x0140 read 0x80019021, expected 0x80019141

That was the model's fault, not the design's. The garble now follows the far
end's send time, so every wire sees the same frame words inverted. Slice 5,
the only other garbled link, has no delays, so its run is unchanged.

Exclusions
----------

Each exclusion is written in the ``COVERAGE`` section of the level's
configuration. The slice's two are repeated at the hub, whose count includes
the slice's modules.

.. list-table::
   :header-rows: 1

   * - module, line
     - points
     - why no legal input reaches it
   * - ``lbist_hist_updater`` 139 and 171
     - 4
     - A count saturates only after 65,534 events of one wire in one class.
       A class has at most 32,767 words, a wire fails at most once a word,
       and the counts clear in every group (interface specification,
       section Checking and events), so record bit 19 stays 0.
   * - ``lbist_pattern_gen`` 165
     - 1
     - The case default of ``phase_q``, whose four two-bit codes are all
       named phases.
   * - ``lbist_axi_slave`` 92
     - 2
     - ``OFFER_READ`` is entered only with the core out of reset and raises
       ``s_axi_arready`` in its first cycle. An AXI4-Lite master holds
       ``arvalid`` until ``arready``, so the address is always taken there,
       and the exit on a core reset without a take, or a second cycle in the
       state, cannot occur.
   * - ``lbist_wavefront`` 236
     - 3
     - The case default of the merge mode, which is only loaded with
       ``BETWEEN``, ``OWN`` and ``FORWARD``.

Results
-------

The same two commands after the changes::

   lbist_hub    lines 100 % (at least 90), 1238 of 1238 covered
                branches 99.473 % (at least 90), 566 of 569 covered
   lbist_slice  lines 100 % (at least 90), 633 of 633 covered
                branches 100 % (at least 90), 270 of 270 covered

.. list-table::
   :header-rows: 1

   * - level
     - lines, before
     - lines, after
     - branches, before
     - branches, after
   * - ``lbist_hub``
     - 99.44%
     - 100%
     - 97.93%
     - 99.47%
   * - ``lbist_slice``
     - 99.53%
     - 100%
     - 98.18%
     - 100%

A coverage run takes about 2 minutes of wall time with four threads at
either level (the check itself reports 128 s at the hub and 113 s at the
slice). Every existing run still passes under ``--only lock,design,bench``
at both levels. The bench runs take 24.8 s together under signoff at the hub
(22.9 s at the slice), against 23.7 s before and the 40 s limit. The training
run grew from 14,686 to 15,628 cycles and the registers run from 5,696 to
5,866.

The mutants check was run once more at each level on the changed bench,
with the default draw. Both pass with the same figures and the same
survivors as before, which the survivor notes in ``tb/`` already judge::

   lbist_hub    PASS  mutants  2 of 2 items passed, 1019 s
        all pass 96.667 % (at least 85), 29 of 30 caught
        control pass 85 % (at least 70), 17 of 20 caught
   lbist_slice  PASS  mutants  2 of 2 items passed, 406 s
        all pass 96.667 % (at least 85), 29 of 30 caught
        control pass 85 % (at least 70), 17 of 20 caught

What stays open
---------------

Three branches at the hub are legal but not reached: the saturation of
``MARCH_FAIL_COUNT`` and ``MARCH_DROPPED`` (``lbist_march`` 319 and 320) and
of ``WF_DROPPED`` (``lbist_wavefront`` 426). They need 65,535 failing or
dropped reads, or 65,535 dropped flits at four a cycle. At about 5,000
cycles a second that is 13 s and 3.3 s of simulation, which the bench budget
and the mutant runs can't carry, so they are not excluded and stay
uncovered.

The coverage check still reports FAIL at both levels, only because the two
``coverage`` rows in ``signoff/pending`` no longer have anything under them
and must be removed.
