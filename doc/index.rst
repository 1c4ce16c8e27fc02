Nebo-VWR
========

Nebo-VWR is the virtual-wire relay fabric of a multi-FPGA prototyping
interconnect chip in ASAP7. It relays 64-bit slots among 16 link ports at
1.5 GHz under a compiled schedule and carries the trace engine's bus through
two stages.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
