Netlist run N1, latency and function on the routed netlist
==========================================================

Command ``make netlist-latency NETLIST=build/flow/final.v`` (part of ``make own-checks``) at commit
6856a16. The simulator runs the project's testbench on the routed netlist with the kit's cell and
SRAM models, in four states from an all-unknown start and without cell delays. Each run must end
``BENCH PASS``, print ``FIGURE latency_cycles 10``, and keep ``scan_en``, ``test_mode`` and ``scan_in``
at 0 on every clock edge.

======================================  =============  =======  ==========  =====
run                                     coefficients   latency  mode check  time
======================================  =============  =======  ==========  =====
``+test=stream +case=typical``          set 1          10       pass        1.0 s
``+test=stream +case=extreme``          set 2          10       pass        1.2 s
``+test=stream +case=floor_residue``    set 3          10       pass        0.9 s
``+test=workload +case=workload``       set 1          10       pass        1.7 s
======================================  =============  =======  ==========  =====

The workload run also printed ``FIGURE samples_per_cycle 2.000``. The same runs passed on the placed
netlist. The check was seen to fail on a copy of the final netlist with the drivers of
``dac_data[0]`` and ``dac_data[1]`` swapped (``BENCH FAIL: 12 checks failed``), and its mode check on
``+test=core_reset``, which raises ``test_mode`` (``MODE CHECK FAIL: 63 violations``).

Sign-off's own gate-level simulation (``gatesim``) runs all eleven bench runs on the synthesized and
the routed netlist from three random starts and from all ones; see run S1.
