First synthesis
===============

The whole RTL was first synthesized at full size, 32 slots, as soon as every
unit existed, from the working tree before the caches' first commit. The
netlist had 73,409 cells, of which 15,912 were registers, and 18,089 um2 of
area with the macros. Synthesis's own estimate of the layout met 1.0 ns by
21 ps; with ideal wires the worst path, from ``u_pending.in_vpe`` to
``pend_ready_q``, missed by 256 ps. The run took 50 s on 4 threads.

At 53% starting utilization this gave a core of 371.088 by 92.88 um. The
pending buffer and the memory port then shrank as their units were finished,
and the count fell to 64,463 cells at 32 slots before the slot count was set
(see :doc:`slot-count`).

The count was well over the 50,000 placed cells that the plan expected. The
pending buffer (about 15,600 cells against 6,000 planned, mostly its line tags
and fetch buffer), the slot table (24,500 against 17,000) and the memory port
(4,700 against 2,500) make most of the difference.
