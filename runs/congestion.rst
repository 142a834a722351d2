Center crossing congestion (review R6)
======================================

A global route of the placed design without timing (``make congestion``, commit a9b5225 with the RTL of 65dde37), with the layer adjustment of 0.25 that the flow uses, to read how the lane band's center crossing carries the crossbar wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Track usage over the die
     - 29.5%
   * - Overflow after the router's passes
     - 5,017 tracks: M2 1,463, M4 2,055, M6 1,485
   * - Of that, inside the crossing (x 115 to 191 um, y 4.3 to 52.8 um)
     - 4,699 tracks, almost all horizontal
   * - M4 wires across x = 134 and 172 um
     - 728 to 730 on 1,010 free tracks (72%, 96% of the derated capacity)
   * - M6 wires across x = 134 and 172 um
     - about 424 on 649 free tracks (65%, 87% of the derated capacity)

Every overflowing edge still has free raw tracks: the overflow is against the capacity that the 0.25 adjustment leaves, and the router's own run (``make route``) finished with no overflow and no DRC violation.
The crossing is the most crowded part of the die, as the review expected, and M6 over the lane band is close to full.
The M6 straps over the crossing were not thinned: the floorplan IR run showed that four strap pairs could go for about 52 M6 tracks, which is kept in reserve.

The picture shows the placed cells with the router's overflow markers, which gather in the center of the lane band.
The far west and east ends of the lane band hold few cells: the port registers of the outer lanes are pulled toward the crossbars, and the port timing still holds (receive and transmit registers within 38.6 ps of the mean clock arrival at SS after routing).

.. image:: congestion.png
