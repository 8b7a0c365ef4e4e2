============================
Fronthaul aggregation port
============================

The documents of the port, in the order in which they are usually read:

* ``specification.rst``, the design and the derivation of its figures: rates, the hold and the delay bound,
  scheduling, memories, the trunk link, downlink, the RGMII bridge, trace, host protocol, resets, clock loss, errors
  and the testbench.
* ``interface.rst``, what is seen at the pins, at the core boundaries and in the registers, and the outcome wherever
  requests meet.
* ``design_review.rst``, the review findings with their failing cases, fixes and covering tests.
* ``prototype_map.rst``, the prototype form of every silicon memory, clock gate and divider, with the EBR count.
* ``pin_plan.rst``, the pin and bank plan with the generated pin table.
* ``io_budget.rst``, the timing budget of every external interface, with its assumed figures and margins.
* ``handoff.rst``, the clock and reset plan with the resources of the routed device, every clock crossing with its
  bound and routed figure (``crossing_table.rst``, generated), the floorplan and what the timing sign-off covers.
* ``coverage.rst``, the line coverage of the RTL by the testbench cases, with the cause of every uncovered block.

The register tables of the units are in ``regs/`` and are included by the interface description.
