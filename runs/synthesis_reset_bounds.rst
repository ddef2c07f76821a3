Synthesis: bounds on the reset inputs
======================================

The first synthesis of the full RTL (125,169 cells, 29,082 registers, 40,032 um2 with the memories) missed
the core clock by 700 ps by the synthesis estimate, and the fabric clock by 677 ps. Synthesis relaxes the
whole clock when one path misses by that much, so the figure said nothing about the logic.

The worst paths all started at the resets:

======================================== ============ =========
Endpoint                                 Start        Slack
======================================== ============ =========
``u_control.u_snapshot_gate.u_cell/ENA`` ``hresetn``  -700 ps
``hrdata[1]``                            ``rst_n``    -683 ps
======================================== ============ =========

Both resets reach the other domain. ``hresetn`` asserts the core's view of the fabric reset through a
``reset_sync`` on ``clk``, and ``rst_n`` enters a ``reset_sync`` on ``hclk`` as well as the core's. While
``test_mode`` is free, as it is in the flow, the bypass of each synchronizer is a combinational path into
the logic of its domain. The constraints bounded every path from ``hclk`` to ``clk`` at one core period,
which for a path from ``hresetn`` includes its 1.25 ns input delay, and bounded every path from ``rst_n``
at one core period, also those into the fabric domain and its outputs with their 1.25 ns output delay.

The constraints now bound ``rst_n`` at one period of the capturing clock (676 ps into ``clk``, 2.5 ns into
``hclk``), and the core side of ``hresetn`` at its 1.25 ns outside budget plus one core period.

======================== ============ ============
Synthesis estimate       Before       After
======================== ============ ============
Core clock               -700 ps      -327 ps
Fabric clock             -677 ps      met
Cells                    125,169      123,753
Area with memories       40,032 um2   39,952 um2
======================== ============ ============

The remaining miss lies in the record intake (``u_intake.block_bytes``) and is the logic's own. The early
sign-off run on the placed design then passed the constraint checks (sdc, constrained, exceptions) in both
modes. Paths through the synchronizers were not checked for function here.
