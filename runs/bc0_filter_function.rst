BC0 filter, function runs
=========================

The function side of release 1.4 was run on the patched copy that ``make eco-src`` builds from ``eco/bc0_filter``: the RTL patch, the model and case generator patch and the document patch.
``make ci-bench-eco`` and ``make ci-function-eco`` ran the bench, coverage and mutants of that copy with the ECO's sign-off configuration, four jobs on four cores.
The cases of the copy were also run by hand on a bench built from the release 1.3 RTL, and on benches built from hand-made changes of the filter's RTL.
The runs by hand use the bench that sign-off builds (its build command repeated with the changed RTL) and the same plusargs, for example ``+test=bc0_offset_write +period_ns=8.316``, from the copy's root.

Twelve runs
-----------

The filter's cases were first written as two runs of their own, ``bc0_filter`` (whole orbits) and ``bc0_filter_resets``.
Sign-off refused the list:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 14 runs (at most 12)

They are now sections at the end of ``bc0`` and ``resets``, whose chip time grows from 354 to 870 us and from 194 to 416 us.
The case of a BC0 in the cycle of ``offset_write`` with its count (``bc0_offset_write``) is written by the generator but left out of the list (see below).

Released runs with a BC0 every few words
----------------------------------------

With the filter the model stopped on the released ``workload``, ``queue_parity`` and ``ring_sram`` runs, because every second BC0 is held and the counter reaches slots that those runs never write:

.. code-block:: text

   glazingbar_model.ScenarioError: schedule read of slot 107, not fully written

Each periodic BC0 after the first is now led by a BC0 in the word before it, which the filter holds, so that the counter runs through the released slots again and the runs keep their length.
``bc0`` keeps single BC0s, so that its links show the filter's pattern, and writes ten slots in place of six.
Its offset change waits for a stretch without BC0, since otherwise the possible execution crossings of the write split the model into worlds that never meet again.

Count of a BC0 in the cycle of offset_write
-------------------------------------------

``bc0`` times a write of ``BC0_OFFSET`` so that ``offset_write`` and the decode of a matching BC0 fall in the same core cycle, on the RTL and on the netlist.
The first RTL patch loaded the new offset there, as specified, but still pulsed ``mismatch``, whose term had no ``offset_write`` gate, so the BC0 was counted and set ``ERROR`` bit 3.
``bc0_offset_write`` gave on that patch:

.. code-block:: text

   BENCH ERROR at 122711234 ps: ring op 3 ( read 000d): data 0001, expected 0000..0000 under mask ffff
   BENCH ERROR at 129111234 ps: ring op 4 ( read 0003): data 0008, expected 0000..0000 under mask ffff
   BENCH FAIL: 2 errors

The RTL patch now takes ``offset_write`` into the mismatch term that both the filter and the ``mismatch`` pulse use, and ``bc0_offset_write`` passes.
The release 1.3 RTL, and the patched RTL with ``~offset_write`` taken out of the ``mismatch`` pulse alone, give the same two errors as above.

``bc0`` cleared ``BC0_MISMATCHES`` and ``ERROR`` after its timed write, so that its later checks stood.
It now clears both ahead of the write, after the reads that follow the realigning mismatch, and reads both after the timed BC0, so the case is checked within the twelve listed runs.
On the patched RTL with the gate taken out of the ``mismatch`` pulse alone, ``bc0`` fails at those reads, and then on the error pin, which is no longer cleared:

.. code-block:: text

   BENCH ERROR at 602511234 ps: ring op 67 ( read 000d): data 0001, expected 0000..0000 under mask ffff
   BENCH ERROR at 608911234 ps: ring op 68 ( read 0003): data 0008, expected 0000..0000 under mask ffff
   BENCH ERROR at 683011234 ps: status pins 11, expected 01 under mask 11
   BENCH FAIL: 278 errors

``bc0`` grows by these two reads (85 to 87 ring operations), and its chip time stays 870 us.
The other cases are as before.

Results
-------

``make ci-function-eco`` with the gated RTL patch and the changed ``bc0``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 78 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 561 s
   SIGNOFF PARTIAL glazingbar_eco (not signed off): 4 passed; not applicable: lock; ...

Coverage is 98.9% of lines and 99.1% of branches, with no line of ``gb_bunch_counter`` left out.
Mutants caught 28 of 30 and 18 of 20 in control logic.
The changed mismatch term moved the draw, and one drawn mutant now sits in the filter's logic (the flag's next value inverted), which ``workload`` caught.
The four survivors are released ones, given under Mutant survivors of the top (the SRAM enables, ring status 2, the addressed flag of the ring slave and ``in_resync``).
``make ci-function-eco`` took 9 min 22 s on a copy whose cases were already written, and ``make eco-src`` writes them in 1 min 32 s.
With the first RTL patch ``make ci-function-eco`` gave bench 65 s, coverage 69 s and mutants 574 s, with two filter mutants drawn (the flag's next value inverted, the mismatch term stuck at 0), both caught by ``resets``.

``make ci-bench-eco`` on the final patches, after ``make eco-src``, passed in 40 s of wall time at four jobs:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 38 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow

An earlier run of the same target, before the document patch changed, took 31 s (bench 30 s, runs 45 s), so the wall time varies with the load on the machine.
The runs add up to more than the 40 s that the bench is held to, as they did with the first patch (47 s).

The runs on the release 1.3 RTL and on the hand-made changes are given below.
The rows marked first patch were run on the first RTL patch with its cases, and the other rows with the current patches and cases.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``bc0``
     - ``resets``
     - ``bc0_offset_write``
   * - patched (revision 4)
     - pass
     - pass
     - pass
   * - release 1.3
     - fail, 1838 errors (link B bits from the first periodic BC0 on)
     - fail, 10 errors (``BUNCH`` after each held mismatch, ``ID``)
     - fail, 2 errors (count 1, ``ERROR`` 0x0008)
   * - patched, ``offset_write`` taken out of the ``mismatch`` pulse alone
     - fail, 278 errors (count 1, ``ERROR`` 0x0008, then the error pin)
     - pass
     - fail, 2 errors (count 1, ``ERROR`` 0x0008)
   * - first patch, ``offset_write`` gate of the filter removed
     - fail (``BUNCH`` an orbit after the timed write)
     - pass
     - not run
   * - first patch, ``realign_pending`` gate of the filter removed
     - fail
     - fail
     - not run
   * - first patch, flag kept at a load
     - fail
     - fail
     - not run
   * - first patch, clear by ``offset_write`` removed
     - pass
     - pass
     - not run

The last change cannot be seen at the pins, since the BC0 that aligns the counter after a write loads the flag anew.

.. list-table::
   :header-rows: 1

   * - run
     - chip time, release 1.3 cases
     - chip time, release 1.4 cases
     - wall time in ``ci-function-eco``
   * - ``queue_parity``
     - 2275 us
     - 2275 us
     - 14.2 s
   * - ``phase_sweep``
     - 1404 us
     - 1404 us
     - 8.9 s
   * - ``bc0``
     - 354 us
     - 870 us
     - 5.6 s
   * - ``ring_sram``
     - 553 us
     - 553 us
     - 3.8 s
   * - ``resets``
     - 194 us
     - 416 us
     - 2.7 s
   * - ``workload``
     - 369 us
     - 369 us
     - 2.5 s
   * - ``reset_min``
     - 373 us
     - 373 us
     - 2.4 s
   * - ``l1a_mask``
     - 277 us
     - 277 us
     - 1.7 s
   * - ``ttc_stop``
     - 215 us
     - 215 us
     - 1.7 s
   * - ``ring``
     - 245 us
     - 245 us
     - 1.5 s
   * - ``resync_delay``
     - 198 us
     - 198 us
     - 1.5 s
   * - ``lock``
     - 120 us
     - 120 us
     - 0.7 s
   * - all
     - 6578 us
     - 7315 us
     - 47.1 s (47 s by sign-off's count)

Not run
-------

The bench at gate level on the ECO's netlist is part of the ECO's full sign-off and was not run here, so the gated ``mismatch`` of the splice is not yet checked against ``bc0``.
``bc0_offset_write`` is run by hand only, since the list holds the twelve runs that sign-off allows.
