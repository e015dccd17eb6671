Fujairah-ITS
============

Fujairah-ITS is the virtual-interrupt translation and forwarding slice of the
server processor, a flat ASAP7 block at 1.0 GHz. Its documents are these:

- `Specification <specification.rst>`_ gives the design, its floorplan and
  clocking, and the main sizes and margins
- `Interface <interface.rst>`_ gives the ports, formats, tables in memory and
  registers, enough to verify from
- `Microarchitecture <microarchitecture.rst>`_ describes the units and the
  signals between them
- `Integration notes <integration.rst>`_ say what chip integration must
  provide and know
- `Verification <verification.rst>`_ describes the testbench and its runs
- `Protocol models <protocol.rst>`_ describe the message and pipeline models
  and what they found
- `Design review <design_review.rst>`_ lists the review findings, their fixes
  and what covers them
