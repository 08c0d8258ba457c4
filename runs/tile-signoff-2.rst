Tile: second pass, with the new phase shifter and repair margins
================================================================

The tile was rebuilt from synthesis on the frozen RTL (commit d458ab5, with
the phase shifter that gives every chain its own taps) through the clock
tree, routing, fill and GDS, eight threads, and ``signoff run
signoff/tile.toml`` was run whole on the result. Against the first pass
(tile-signoff-1.rst), the clock-tree and route stages repair slew and
capacitance with a 10% margin and hold with a 12 ps margin, so no ECO stage
was needed.

.. image:: images/tile_final.png
   :width: 40%

Stage figures
-------------

===========================  ========  =======  =======  ===============  ===============
 stage                        cells     util     SLVT     setup SS (ps)    hold FF (ps)
===========================  ========  =======  =======  ===============  ===============
 placement                    23,126    58.6%    4.0%     -6.3 / -62       -19.9 (ideal)
 clock tree, repaired         26,456    65.2%    10.3%    -11.3 / -437     +10.8 / 0
 global route, repaired       26,505    65.4%    13.7%    -14.8 / -195     +10.9 / 0
 detailed route, extracted    26,505    65.4%    13.7%    -10.3 / -46      +11.0 / 0
 final                        26,505    65.4%    13.8%    -6.8 / -14       +9.9 / 0
===========================  ========  =======  =======  ===============  ===============

The flow's own figures time ``test_mode`` as a free input, so its worst
setup path (``test_mode`` into a lane's selected-weight register, -6.8 ps)
does not exist in any sign-off mode, where ``test_mode`` is held. The clock
tree added 1,754 hold buffers against the 12 ps margin, and routing 21 more.
Detailed routing finished with 0 violations.

Sign-off
--------

The first whole run took 16 minutes. ``SIGNOFF FAIL``: 25 checks passed,
gatesim was open and record failed. Once the testbench calibrated the scan
chains (commit 003bdfa), a second whole run with ``--record``, on the same
database and four cores (41 minutes, beside the top's routing), gave
``SIGNOFF PASS tile: 26 passed``, with the figures below unchanged and
gatesim passing every run on the final netlist, star, daisy and trst
included. Its figures are in runs/signoff.csv.

===================  ===========================================================================
 check                result
===================  ===========================================================================
 slack                pass in all 60 items: setup +2.53 ps (func, SS), hold +9.61 ps (func, FF)
 clocks               skew 50.8 ps, port skew 17.6 ps, clock slew 17.8 ps
 electrical           pass (the first pass failed on one net at 324 ps against 320 ps)
 power, ir            11.06 mW on the workload, drop 3.01 mV (0.43%, limit 0.8%)
 routing, drc, lvs    pass; 135,777 um of wire, 252,013 vias, 0 router violations
 equiv, rtl           pass, with the scan held off (test_se 0, test_daisy 1)
 coverage, mutants    100% lines and branches; 100% and 90% of mutants
 gatesim              first run open (star, daisy, trst); second run pass
 record               first run fail (no tile row); second run wrote the row
===================  ===========================================================================

In the first run the gatesim items failed for the reason given in
tile-signoff-1.rst: the testbench predicted the compactor from the RTL's
chains of length zero. The calibrating bench measures 33 and 34 flops per
chain, 31 of them inverting, on the final netlist. Its daisy run keeps every
chain masked on a netlist, so there it checks the relay, windows and FAIL,
not chain data.
