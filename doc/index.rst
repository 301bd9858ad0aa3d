Harrier-NQE
===========

.. toctree::
   :maxdepth: 2

   plan
   interface
   protocol_model
   verification
   design_review
   integration
