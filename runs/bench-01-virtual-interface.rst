.. ----------------------------------------------------------------------------
.. bench-01-virtual-interface.rst
.. Testbench inputs not seen by combinational logic
.. ----------------------------------------------------------------------------

==============================================
Bench run 01: inputs through a virtual interface
==============================================

The first full run of the testbench against the RTL failed ten of its eleven runs
at the first AXI4-Lite write::

    [34000] core cycle 31: write response without an open write
    write to 004 not accepted

A monitor on the slave showed ``axil_awvalid`` and ``axil_wvalid`` high at the
ports of ``rob_top`` for 400 cycles while the slave's ``write_pending``, a
continuous assignment of the two, stayed low. The bench wrote the dut's inputs
from class tasks through a virtual interface. Verilator 5.046 does not always
re-evaluate continuous assignments after such writes, so inputs that the RTL
samples only in clocked processes worked and those that feed combinational logic
first did not. The scheduling fault is known in Verilator and fixed after 5.046.

The bench now records every input in a structure and a single module-level
process drives the dut from it, in the same time step. A probe with a
combinational path reproduced the fault with the old pattern (199 stale checks
of 200) and showed none with the new one. After the change all eleven runs
passed, in 5.1 s together.

The timeouts run then failed on the bench's own bound for a late expiry, which
allowed 60 cycles after the bucket. The interface specification allows each
expiry to wait up to 65 cycles behind a stream of packets, so the bound became
the end of the bucket plus 20 cycles plus 65 for every expiry pending in the
slice. The early bound is unchanged.

The workload run reaches 900.1 Mpps with the committed seed. Over 50 seeds, five
gave 6 to 17 cycles with ``in_tready`` low, from release bursts that fill the
output while ``rel_ready`` is high, and fell just under 900 Mpps. The margin of
the throughput figure is therefore thin for other workloads.
