=================
DMU Documentation
=================

The DMU is the data-movement unit of an AI accelerator tile in ASAP7 at 1.0 GHz. Its documents are listed
below in reading order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - `DMU Specification <spec.rst>`_
     - The design, data layout, formats, pipeline, fixed timing, clocks, resets, test, floorplan, clock
       tree, power, sizes and budgets
   * - `DMU Interface Specification <interface.rst>`_
     - Ports, protocols, registers, job descriptors, TAP, and the outcome wherever requests meet
   * - `DMU Integration Notes <integration.rst>`_
     - Clocks, reset sequencing, pins, hand-off views, test access and power connection
   * - `DMU Test Datasheet <test.rst>`_
     - TAP instructions and sequences, memory BIST run time and status map, scan chains and protocol
   * - `DMU Design Review <design_review.rst>`_
     - Every finding of the plan's reviews with its fix and the test that covers it
   * - `DMU Protocol Models <protocol_models.rst>`_
     - The model-checked buffer protocol and tracker pipeline, their results and the rules they decided
   * - `DMU Verification Test Plan <verification.rst>`_
     - The bench runs, what each covers, and their results
