Trial of the ECO finish and GDS XOR
===================================

Release 1.4 changes only wires and vias of the top, and its stream did not exist when the finish for it was written.
The finish was therefore tried on a stream made from release 1.3's stream by ``tests/cases/eco_trial_stream.py`` (``make eco-finish-trial``).
Two Metal2 wires of 0.2 x 6 um and one Metal3 wire of the same size were added in free tracks, each at least 0.6 um from other metal, and 3 um was cut from a Metal3 wire.

.. code-block:: text

   added 10/0 (1381,1292;1381.2,1298)
   added 10/0 (1416,1312;1416.2,1318)
   added 30/0 (1371.5,1301.5;1377.5,1301.7)
   cut 30/0 (1394.58,1332.24;1397.58,1332.24) w=0.2 out of (1353.6,1332.24;1402.08,1332.24) w=0.2

The finish found Metal2 and Metal3 changed and removed three fill squares on each, which lay within 0.42 um of the new wires.
The freed area took one gap square on Metal2 and none on Metal3.
The band that a removed wire leaves is about 1 um wide between squares that stay, so it is too narrow for a square with its spacing on both sides and stays empty.

.. code-block:: text

   changed layer             xor um2   shapes
   Metal2.drawing              2.400        2
   Metal3.drawing              1.760        2

   metal    fill removed  kit large  kit small      gap  refill um2
   Metal2              3          0          0        1       1.000
   Metal3              3          0          0        0       0.000

The XOR check of the finished trial against release 1.3's finished layout lists only Metal2 and Metal3, drawing and filler.

.. code-block:: text

   Metal2.drawing        10/0            2.400 um2        2 shapes     0 texts  free
   Metal2.filler         10/22           2.290 um2        4 shapes     0 texts  free
   Metal3.drawing        30/0            1.760 um2        2 shapes     0 texts  free
   Metal3.filler         30/22           3.000 um2        3 shapes     0 texts  free
   GDS XOR PASS: 4 layers differ, all outside the base and held layers (Metal2, Metal3)

A second run of the finish on the same inputs wrote a file with the same MD5 sum.

The kit's density deck (``flow/density_check.py``, four threads) passes on the finished trial with no marker, globally or in any 800 um window.

.. code-block:: text

   layer      density %   min %   max %  result
   Activ          38.85   35.00   55.00  pass
   GatPoly        18.50   15.00       -  pass
   Metal1         47.52   35.00   60.00  pass
   Metal2         42.88   35.00   60.00  pass
   Metal3         50.71   35.00   60.00  pass
   Metal4         54.42   35.00   60.00  pass
   Metal5         53.38   35.00   60.00  pass
   TopMetal1      48.79   25.00   70.00  pass
   TopMetal2      39.50   25.00   70.00  pass
   density: PASS

The kit's Metal1, Metaln, Metalnfiller, Via1 and Vian tables (``run_drc.py --run_mode=flat --no_density``) were run on a 100 x 100 um clip around the change, from (1350, 1270) to (1450, 1370) um, of the trial and of release 1.3.
Both gave the same 412 markers (M1.a to M4.a, V1.a to V4.a and V1.c to V4.c), all on the edge of the clip where it cuts shapes, and none reaches more than 5 um inside that edge.
The full deck was not run on the trial.

A further stream, not kept in the project, moved one ``VIA_Via2_YX`` placement by 0.5 um and removed a Metal3 wire of 124 um.
The finish replaced the via placement, and the XOR check passed with Metal2, Via2 and Metal3 listed.

.. list-table::
   :header-rows: 1

   * - step
     - run time
   * - tiled flat XOR of release 1.3 against itself (250 um tiles, four threads, not kept)
     - 623 s
   * - ``flow/gds_xor.py``, release 1.3 against itself
     - 32 to 43 s
   * - ``flow/gds_xor.py``, trial and bad copies
     - 49 to 54 s
   * - ``flow/gds_xor.py``, release 1.3's stream against its finished layout (18 base and held layers differ)
     - 100 s
   * - ``flow/eco_finish.py``, trial
     - 60 s
   * - ``make check-eco-xor-fails``
     - 137 s
   * - ``make finish-eco-fails``
     - 42 s
   * - density deck, finished trial, four threads
     - 654 s
