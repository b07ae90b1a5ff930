Placement run P2, the CI checks on bad inputs
=========================================  =================================  ==========
Bad input                                  Check                              Exit
=========================================  =================================  ==========
SRAM 0 turned from R0 to MX in the DEF     ``scripts/check_floorplan.tcl``    1 (make 2)
A port ``in_ready`` added to an SDC query  ``flow/ci_checks.tcl``             1
The late output delay of the DAC removed   ``flow/ci_checks.tcl``             1
SRAM 0 moved 5 um west, out of the core    ``flow/ci_checks.tcl``             1
``VSS!`` of SRAM 2 taken off its net       ``flow/ci_checks.tcl``             1
=========================================  =================================  ==========

Flipped SRAM
------------

``sed`` changed the orientation of ``u_history.u_sram0.u_macro`` from ``N`` to ``FS`` in a copy of
``6_detail_place.def``, and ``make check-floorplan PLACED_DEF=build/flow/bad/sram0_flipped.def``
printed:

::

    FAIL  macros: u_history.u_sram0.u_macro in the north west corner is MX, not R0
    check_floorplan: 1 violations
    make: *** [Makefile:68: check-floorplan] Error 1

Constraints
-----------

The SDC copies were read by ``flow/ci_checks.tcl`` with ``FLOW_SDC`` pointing at them.

::

    [WARNING STA-0366] port 'in_ready' not found. Near it: in_valid in_data[0] in_data[1].
    Error: ci_checks.tcl, 14 ci checks: build/flow/bad/unmatched.sdc does not read cleanly

    Warning: There are 33 output ports missing set_output_delay.
    Warning: There are 33 unconstrained endpoints.
    Error: ci_checks.tcl, 20 ci checks: constraints leave gaps

Macro outside the core
----------------------

A copy of ``6_detail_place.odb`` had SRAM 0 moved 5 um west into the die margin. ``check_placement``
passed it, because it judges the standard cells, so the CI checks test each macro against the core
themselves:

::

    Error: ci_checks.tcl, 36 ci checks: macro u_history.u_sram0.u_macro lies outside the core or is not fixed

Open supply pin
---------------

A copy of ``6_detail_place.odb`` had the ``VSS!`` pin of ``u_history.u_sram2.u_macro`` disconnected.
``check_power_grid`` still reported ``All shapes on net VSS are connected``, because it follows the
wires of a net and not the pins of the cells. The CI checks were therefore given a test of every supply
pin, which caught it:

::

    ci checks: u_history.u_sram2.u_macro/VSS! is not on VSS
    Error: ci_checks.tcl, 58 ci checks: 1 supply pins off their nets
