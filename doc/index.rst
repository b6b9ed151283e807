====
tofd
====

tofd is the eight-lane depth decoder of a spot-scan indirect time-of-flight
module, in ASAP7.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   gray_buses
   design_review
