DINT block
==========

The ``dint`` block is the DVB-RCS2 return-link burst deinterleaver and turbo codeword assembler, in sky130 HD with its core at 75 MHz. It takes bursts of soft symbols from two source-synchronous lanes, stores them in eight SRAM macros and sends them to the turbo decoder as duobinary couples in codeword order.

.. toctree::
   :maxdepth: 2

   spec
   interface
   units
   integration
   testplan
   design_review
