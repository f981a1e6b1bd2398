Clarkia-SPC documents
=====================

Clarkia-SPC is the compressed register spill path of a GPU shader core. These documents describe it for you as a
designer, verifier or integrator.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Specification <plan.rst>`_
     - the plan with levels, clocks, the bank pipeline and its units, the top, scan, floorplan, budgets and size
   * - `Interface <interface.rst>`_
     - every port of ``spc_top`` and ``spc_bank``, transfer rules, the register map, resets and collisions
   * - `Integration notes <integration.rst>`_
     - clocks, resets, scan, power pins, pin sides, views and the L1 address map
   * - `Protocol models <models.rst>`_
     - the park and resume protocol and the bank pipeline, checked with Murphi
   * - `Design review <design_review.rst>`_
     - the faults found in the plan, their fixes and the tests or runs that cover them

The reference model of the compression, the allocator and the wave states is ``model/spc_model.py``. Run
``python3 model/spc_model.py --self-test`` to test it, and ``python3 model/spc_model.py --write-vectors`` to write
``tests/cases/bank_vectors.hex`` again. Each line of that file holds a register of 128 hex digits (lane 15 first)
followed by one hex digit of its form, so ``$readmemh`` reads a line as one 516-bit word.
