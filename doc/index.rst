Neiva-DEMOD
===========

Neiva-DEMOD is the GMSK burst synchronizer and soft demodulator bank of a satellite AIS gateway, built in IHP SG13G2
at 115 MHz from four hardened demodulator partitions and a top.

.. toctree::
   :maxdepth: 2

   specification
   algorithm
   interface
   estimates
   integration
   budgets
   htree
   handoff
   design_review
   releases
