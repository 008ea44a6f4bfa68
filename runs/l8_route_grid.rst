Strap spacing on M8 and M9 (``l8_route_grid``)
==============================================

The first detailed route of the 8-lane design stopped after five rounds with 21 markers left, and the router reported that the layout does not close. None of the markers was on a signal net.

::

   violation type: Metal Spacing
           srcs: net:VDD net:VSS
           bbox = (2.4800, 11.6000) - (155.6000, 12.4000) on Layer M8
   violation type: Metal Spacing
           srcs: net:VDD net:VSS
           bbox = (11.6000, 1.0710) - (12.4000, 102.6090) on Layer M9

Every marker lay in the gap between the VDD and VSS straps of one bump line, eight on M8 and thirteen on M9. The straps are 1.6 um wide and run the whole die, and the technology's spacing table asks 1.0 um between wires wider than 1.0 um over a parallel run of 1.8 um or more. The grid script had left 0.8 um.

The gap was set to 1.0 um in the power-grid script. The straps keep their width and pitch, so each bump still lands on a strap of its own net, and the bump sources of the sign-off configuration moved by 0.1 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Strap gap
     - Markers after the fifth round
     - Markers at the end
   * - ``l8_route_grid``
     - 0.8 um
     - 71
     - 21, stopped
   * - ``l8_gds``
     - 1.0 um
     - 68
     - 0
