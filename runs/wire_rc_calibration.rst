Wire capacitance of the top's estimates
=======================================

Run: the release 1.0 top (routed database ``eco_antenna.odb`` of the release run, commit ef5bb72, and sign-off's
slow extraction of it), read by ``flow/wire_rc_fit.py``.

Why
---

In the release run the top's repair stages met setup on their own estimates and sign-off did not:

.. code-block:: text

   route stage, after repair on the global routes     worst slack max  0.098
   eco_slow, extraction of its input                  worst slack max -0.993
   sign-off, slow corner, func                        setup -0.965 ns, 35 endpoints

On the worst paths, buffers of the smallest size drive 200 to 700 fF through the SRAM column
(``fanout6691`` drives 3,594 um of routed wire, 1,343 um of it on Metal5).
A placement estimate of the release top (``estimate_parasitics -placement``) read the worst func slack at
+0.83 ns with the platform's 0.173 fF/um, +0.16 ns at 0.204 fF/um and -0.49 ns at 0.235 fF/um.

Fit
---

.. code-block:: text

   nets 5081, SPEF capacitance unit 1.12 pF (the corner's factor on the nominal rules)
   Metal2       272277 um  0.1642 fF/um nominal
   Metal3       403480 um  0.1663 fF/um nominal
   Metal4       242136 um  0.1910 fF/um nominal
   Metal5       198393 um  0.1812 fF/um nominal
   average over the routed length 0.1819 fF/um nominal

The platform's setRC.tcl gives 0.169, 0.183, 0.166 and 0.086 fF/um on Metal2 to Metal5.
Metal5 is read at less than half of the extraction, and the long nets between the SRAM channels run on Metal4
and Metal5.
The bins by bounding box showed routes of 1.09 to 1.32 times the bounding box and 0.18 to 0.22 fF/um of routed
wire at slow.

Change
------

``flow/wire_rc.tcl`` sets these capacitances, times 1.12 for the slow corner, in every stage of the top,
and the placement estimate's signal wire to the average.
Resistance stays the platform's.
The framer keeps the platform's values, since its sign-off passes on them and its views are committed.
The figures after the change are in the record of the run that follows it.
