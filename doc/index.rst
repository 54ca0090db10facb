=============
Ovenbird-PIFO
=============

Ovenbird-PIFO is a four-port push-in first-out packet scheduler for one 800G
port group, built in the ASAP7 PDK at 892.9 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
