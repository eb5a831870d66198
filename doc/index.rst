PORCUPINE-L1D
=============

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   floorplan_note
   design_review
   protocol_models
   release_notes
