=====================================================================
r42-no-region: the RTL of ba56b9f placed without the loop region
=====================================================================

The control run for r41: the same RTL (``ba56b9f``) and flow, with the loop
region off (``LOOP_REGION=0``), to see how much of r41's figure the region
gives.

Run
===

``make flow-ci CORES=4`` on a copy of the work tree with the RTL of
``ba56b9f`` and the flow of ``21ae5db`` (region off by default there),
started at 04:04 on 30 December 2026 and placed by 04:30.

.. list-table:: Figures at SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r42 (no region)
     - r41 (region)
   * - detailed placement
     - 92,730 cells, setup -201.0, TNS -33,255; 13.4% SLVT
     - 91,998 cells, setup -24.9, TNS -194; 13.3% SLVT

Where the loop's registers went (x and y of the lower left corners, um,
median in brackets):

.. code-block:: text

   r42 candidates   x 188.8..262.7 (248.7)  y  84.5..110.7 (106.4)
       picks        x 245.2..277.0 (267.3)  y 111.8..116.4 (115.6)
       write record x 174.4..209.6 (187.3)  y 115.8..150.1 (124.7)
       steer reg.   x  85.0..232.2 (133.9)  y  22.9..162.3  (47.5)
   r41 candidates   x 126.0..153.3 (139.1)  y  64.0.. 82.1  (81.3)
       picks        x 142.2..161.8 (151.9)  y  55.4.. 67.8  (63.2)
       write record x 150.4..191.6 (161.5)  y  69.1.. 84.2  (74.2)
       steer reg.   x 125.2..191.6 (157.0)  y  52.4.. 81.0  (61.0)

Diagnosis
=========

Without the region the picks and candidates go to the east edge beside the
``rob`` pins, the write record above them, and the steer register spreads
over 140 um of height beside the packing logic, so the loop's paths cross
up to about 150 um (worst ``candidate[6]`` to ``steer_slots[317]``, -201.0
ps, ``r42-no-region/timing.txt``). Run r39, with the RTL of ``1e96c95``,
read -46.4 ps without a region, so how far the free placer spreads the loop
varies a great deal from one netlist to the next. The region keeps all four
groups within about 70 x 30 um. Not run beyond placement.
