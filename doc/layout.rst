===================
Bolsover-CAD Layout
===================

1. Pictures
===========

The pictures of both levels are listed in this section. ``make picture``
draws the placed partition, and ``make picture-routed`` draws both routed
GDS files.

.. image:: images/cad_port_placed.png
   :width: 320
   :alt: Placed cad_port, flops coloured by unit

.. image:: images/cad_port_routed.png
   :width: 320
   :alt: Routed cad_port, metal layers M2 to M6

.. image:: images/cad_top_routed.png
   :width: 660
   :alt: Routed cad_top with its four partitions, metal layers M2 to M9

The first picture shows ``cad_port`` after placement with its scan flops
(run r32): the four lane strips with their read muxes along the north edge,
the parser, deskew and ROB, and the window around its two register files in
the south half. It is made by ``make picture``. The second shows the
partition's GDS after its ECO round (run r32), M2 and M3 in blue, M4 in
green, M5 in orange and the M6 supply straps in red; the lane strips carry
the most M5. The third shows the top's GDS (run r35): the four partitions
along the north edge and the cache's memories in the south half, with the
densest M5 and M6 wiring in the middle of the south half. The channels
between the partitions carry the register bus nets that the global route
took round a partition. Both
routed pictures are made by ``make picture-routed``.

