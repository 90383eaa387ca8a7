########
Soria-FH
########

Soria-FH is the OPRA options feed decoder of the feed handler ASIC, built on
ASAP7 at 1.25 GHz. It decodes four lanes of records, looks each series up in
eight hardened lookup banks, and emits series events on eight event lanes.

.. toctree::
   :maxdepth: 2
   :numbered:

   spec
   interface
   integration
   design_review
