Gerfalcon-SF
============

.. toctree::
   :maxdepth: 1

   spec
   interface
   integration
   design_review
   models
