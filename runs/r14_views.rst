=====================================
r14: hand-off views and their check
=====================================

``make views`` was run in the clone of run r14 after the run ended, on the
judged database (``build/flow/results/ihp-sg13g2/galah_ec/eco/6_final.odb``).
It wrote every view, one Liberty corner in each OpenROAD session, and
``scripts/check_views.py`` then compared them with that database. All ten
items passed.

.. code-block:: text

    Item                     Verdict  Compared
    LEF                      PASS     328 pins with 328 ports (east 112, north 88, south 20, west 106), obstructions Metal1 to TopMetal1
    netlist                  PASS     49572 instances of 49572 (without physical-only cells), 326 ports
    netlist, physical        PASS     653378 instances of 653378 (all cells), 328 ports
    Liberty slow_1p08V_125C  PASS     362 setup, 361 hold and 278 clock-to-output values by port edge, worst difference 0.25 ps
    Liberty typ_1p20V_25C    PASS     362 setup, 361 hold and 278 clock-to-output values by port edge, worst difference 0.15 ps
    Liberty fast_1p32V_m40C  PASS     362 setup, 361 hold and 278 clock-to-output values by port edge, worst difference 0.09 ps
    SPEF                     PASS     49853 nets at each corner, slow 605.6 pF, typ 540.7 pF, fast 475.8 pF; typical against 6_final.spef
    GDS                      PASS     653378 placements of 653378 by cell, place and orientation, outline; 468924 other instances (vias)
    SDC func                 PASS     read on the database without warning; clocks clk 10 ns, ahb_hclk 20 ns
    SDC shift                PASS     read on the database without warning; clocks clk 40 ns, ahb_hclk 40 ns
    Not compared: the clock latency arcs of the Liberty views (ahb_hclk max_clock_tree_path, ahb_hclk min_clock_tree_path, clk max_clock_tree_path, clk min_clock_tree_path),
    their output transitions and pin capacitances, and the vias of the GDS.
    PASS check_views: 10 items

The netlist count includes the ten macros, which ``scripts/targets.tcl``
leaves out of its placed count of 49,562. The LEF, both netlists, the three
Liberty views and both SDC files are byte for byte those built from the
database of run r13, from which the integration notes take their latency
and port arcs (``scripts/port_table.py``). The SPEF and GDS views were not
compared between the two runs. The clock latency arcs of the Liberty views
are not compared with the database by the script.
