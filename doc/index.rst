==========
Squall-CFG
==========

Squall-CFG is the partial-reconfiguration frame engine of one FPGA die. It
decrypts and authenticates configuration packets, writes and verifies frames in
eight fabric rows, and scrubs the configuration memory while no load runs. The
documents below describe it.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
   release
   model
