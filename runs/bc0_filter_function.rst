BC0 filter, function runs
=========================

The function side of release 1.4 was run on the patched copy that ``make eco-src`` builds from ``eco/bc0_filter``: the RTL patch, the model and case generator patch and the document patch.
``make ci-bench-eco`` and ``make ci-function-eco`` ran the bench, coverage and mutants of that copy with the ECO's sign-off configuration, four jobs on four cores.
The cases of the copy were also run by hand on a bench built from the release 1.3 RTL, and on benches built from four hand-made changes of the filter's RTL.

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
The RTL patch loads the new offset there, as specified, but still pulses ``mismatch``, whose term has no ``offset_write`` gate, so the BC0 is counted and sets ``ERROR`` bit 3.
On the patched RTL ``bc0_offset_write`` gives:

.. code-block:: text

   BENCH ERROR at 122711234 ps: ring op 3 ( read 000d): data 0001, expected 0000..0000 under mask ffff
   BENCH ERROR at 129111234 ps: ring op 4 ( read 0003): data 0008, expected 0000..0000 under mask ffff
   BENCH FAIL: 2 errors

The RTL patch was left as it is, and the finding is row B-3 of the design review.
``bc0`` clears ``BC0_MISMATCHES`` and ``ERROR`` after its timed write, so that its later checks stand.

Results
-------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 65 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 574 s

Coverage is 98.9% of lines and 99.1% of branches, with no line of ``gb_bunch_counter`` left out.
Mutants caught 28 of 30 and 18 of 20 in control logic.
Two of the drawn mutants sat in the filter's logic (the flag's next value inverted, the mismatch term stuck at 0), and ``resets`` caught both.
The four survivors are released ones, given under Mutant survivors of the top (the SRAM enables, ring status 2, the addressed flag of the ring slave and ``in_resync``).
The whole of ``make ci-function-eco`` took about 12 minutes, 2.5 of them writing the cases.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``bc0``
     - ``resets``
     - other runs
   * - patched (revision 4)
     - pass
     - pass
     - pass
   * - release 1.3
     - fail, 1564 errors (link B bits from the first periodic BC0 on)
     - fail, 10 errors (``BUNCH`` after each held mismatch, ``ID``)
     - not run
   * - patched, ``offset_write`` gate of the filter removed
     - fail (``BUNCH`` an orbit after the timed write)
     - pass
     - not run
   * - patched, ``realign_pending`` gate of the filter removed
     - fail
     - fail
     - not run
   * - patched, flag kept at a load
     - fail
     - fail
     - not run
   * - patched, clear by ``offset_write`` removed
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
     - 14.7 s
   * - ``phase_sweep``
     - 1404 us
     - 1404 us
     - 8.9 s
   * - ``bc0``
     - 354 us
     - 870 us
     - 6.6 s
   * - ``ring_sram``
     - 553 us
     - 553 us
     - 3.6 s
   * - ``resets``
     - 194 us
     - 416 us
     - 3.4 s
   * - ``workload``
     - 369 us
     - 369 us
     - 3.3 s
   * - ``reset_min``
     - 373 us
     - 373 us
     - 2.3 s
   * - ``l1a_mask``
     - 277 us
     - 277 us
     - 1.7 s
   * - ``ring``
     - 245 us
     - 245 us
     - 1.5 s
   * - ``resync_delay``
     - 198 us
     - 198 us
     - 1.5 s
   * - ``ttc_stop``
     - 215 us
     - 215 us
     - 1.3 s
   * - ``lock``
     - 120 us
     - 120 us
     - 1.2 s
   * - all
     - 6578 us
     - 7315 us
     - 50.1 s (47 s by sign-off's count)

Not run
-------

The bench at gate level on the ECO's netlist is part of the ECO's full sign-off and was not run here.
``bc0_offset_write`` fails until the RTL patch gates ``mismatch`` with ``offset_write``.
