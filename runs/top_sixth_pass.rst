Top: sixth pass, hold cells at the SRAM pins, clock slew after reroutes, drive margin
====================================================================================

The fifth pass (``runs/top_fifth_pass.rst``) left four misses in the top's sign-off: hold at one SRAM data input,
slew at two SRAM data inputs, clock slew at three registers, and the utilization script.
Their causes were traced on that pass's routed database (``build`` of the fifth pass, flow of ec93d98), and the
repair stages on the routed database (``eco_slow`` onward) were run again from its ``eco.odb`` with the changed
scripts, each trial in a build of its own.
Figures marked *flow* come from the flow's own extraction (``flow/extract.tcl``, the method sign-off uses) read in
an OpenSTA session of its own, one corner a session; figures marked *sign-off* from ``signoff run``.

Causes
------

Hold at bank 0's ``A_DIN[20]`` (-0.080 ns at slow in sign-off).
The net of ``place5019`` (``sg13g2_buf_4``) fed ``A_DIN[20]`` and ``A_DIN[36]`` of bank 0 and two cells.
The fast session found ``A_DIN[36]`` short of hold and gave it a delay cell placed at the driver, which took the
long wire to that pin off ``place5019``.
The buffer then ran faster, and ``A_DIN[20]``, which had met the margin in both slow sessions, read -0.069 ns at
slow on the extraction of the fast session's result; no later functional session runs at slow.

.. code-block:: text

   after eco_slow2, fast:  net5018 loads hold6577/A place5018/A A_DIN[20] A_DIN[36]   A_DIN[20] hold +0.062 (fast)
   after eco_fast,  slow:  net5018 loads hold_sram_eco_fast577359/A hold6577/A place5018/A A_DIN[20]
                           A_DIN[20] hold -0.069 (slow), library hold time 0.935 ns

Slew at bank 1's ``A_DIN[15]`` and ``A_DIN[16]`` (1.03 ns at slow, limit 0.595).
Each was driven by one of those delay cells (``sg13g2_dlygate4sd1_1``), placed at the driver, so the weakest cell
drove the whole wire to the pin: 128 fF and 0.66 ns at its output on the flow's extraction.

Clock slew at typical (173 ps at ``g_link[5].u_stage.align_a_reg/CLK``, 155 ps at two registers of ``g_link[9]``).
The leaf ``clock_balance_net_1105801`` (an ``sg13g2_buf_8`` driving registers from x = 1468 to 2202 um) had
168 ps at slow before the first slow session, under the step's 180 ps, and 227 ps once that session had routed it
again; the second slow session took only the skew step.
The ``g_link[9]`` registers came from the skew step itself, which gave one delay cell and buffer to early sinks
of one leaf 720 um apart.

Capacitance at ``_6732_/Y`` (``sg13g2_inv_1``, limit 300 fF at slow), met in the fifth pass's sign-off and missed
by the first trial below.
The inverter stands 420 um from its two loads and its route detours; the sessions' reroutes of neighbouring nets
moved its net's capacitance at slow from 294 fF (before the first session) to 269, 286 and then 311 fF.

Changes (commit 01070aa)
------------------------

- SRAM inputs with less than ``ECO_SRAM_HOLD_MARGIN`` = 0.08 ns of hold slack get their delay cell at the SRAM
  pin, so it drives only the pin and the driver keeps its wire and load.
- The second slow session repeats the clock slew step before the skew step.
- Early sinks that the skew step delays are taken in groups within 150 um, each with its own delay cell and buffer.
- The drive repair on the extraction counts standard-cell outputs of data nets from 85% of their capacitance
  limit (``ECO_DRIVE_CAP_MARGIN`` = 0.15); clock nets stay with the clock corrections.

Trials on the fifth pass's routed database
------------------------------------------

Each trial ran ``make build/glazingbar/eco_antenna.odb`` in a copy of the fifth pass's build; flow figures of
the result (func setup at slow; func and shift hold at slow / typical / fast).

.. list-table::
   :header-rows: 1

   * - trial
     - threads
     - func setup, slow
     - func hold
     - shift hold
     - electrical and clock slew
   * - fifth pass as signed off (ec93d98)
     - 8
     - +0.248 ns (sign-off +0.155)
     - -0.080 / -0.036 / -0.023 ns
     - +0.275 / +0.136 / +0.069 ns
     - slew 2 SRAM pins; clock slew 173 ps at typical
   * - A1: hold cells at the pin, margin 0.08 ns, slew step in the second session, grouped early sinks
     - 8
     - +0.247 ns
     - +0.120 / +0.086 / +0.048 ns
     - +0.247 / +0.112 / +0.050 ns
     - ``_6732_/Y`` 311 fF against 300 at slow; register clock slew at typical at most 141 ps
   * - B1: as A1 with a margin of 0.05 ns
     - 6
     - +0.249 ns
     - +0.075 / +0.059 / +0.040 ns
     - +0.231 / +0.102 / +0.047 ns
     - capacitance not listed in full
   * - A2: as A1 with the drive repair from 85% of the capacitance limit (01070aa)
     - 8
     - +0.347 ns
     - +0.140 / +0.094 / +0.057 ns
     - +0.259 / +0.127 / +0.064 ns
     - no slew or capacitance violator; register clock slew at typical at most 141 ps

In A1 the fast session delayed 110 SRAM inputs and routed 231 nets again; in B1, 67 and 158.
A2 sized 52 drivers in the first slow session (41 without the margin) and 4 in the second.
Its ``core_clk`` skew on the flow's figures (rising arrivals without OCV, SRAM and framer pins included) was
0.481 ns at slow, 0.321 ns at typical and 0.225 ns at fast.
The pre-check's fanout list names 26 drivers over 8 pins, all with antenna diodes among their loads; none has
more than 8 loads without them, and sign-off counts no diode.
A1's margin was kept over B1's for its larger hold slack at every corner in both modes, at the cost of 43 more
delay cells at fast.
