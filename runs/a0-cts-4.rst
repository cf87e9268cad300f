a0-cts-4: clock gates cloned per cluster
========================================

In a0-route-1 every gated branch had the gate two buffer levels above its registers, so a gate's clock arrived 1.5 ns or more ahead of its registers, and the stall path to the gate enables lost that lead: setup missed by 2.6 ns after routing, and the own clock check found all 149 gates over the 0.6 ns budget. The clock-tree stage now clones every gate for each cluster of at most 16 of its registers within an 80 um half-perimeter box, places the clone at the cluster's centre and lets it drive the cluster directly. The tree builder then balances the gate clock pins with the ungated registers as sinks. The same stage adds a buf_4 beside every SRAM signal input (452) and a clkbuf_8 beside every SRAM clock pin, and the port pass acts on flip-flops only, moving their gate or, for an ungated register, its leaf buffer.

The run used the frozen RTL (01be9e9) and flow commit 31f28a4::

    452 SRAM input buffers
    149 clock gates, 1942 clones, 2091 clusters, largest 16

============================================ ============ ============
Figure (ss, placement RC, after the tree)     a0-cts-3     a0-cts-4
============================================ ============ ============
Setup, ``func``, ns                           0.000        -0.004
Hold, ns                                      +0.051       +0.054
Gate lead over its registers, ns              1.5 or more  0.278 to 0.410
Port-path registers outside 0.45 ns           18           68
============================================ ============ ============

A first attempt put a clkbuf_2 in front of every early gate on a port path and moved 731 and 746 pins in two rounds, which spread the register arrivals; the port pass was then limited to flip-flops. The 68 registers outside the window are ungated input capture registers (``u_ingress/capture_data``, ``u_mesh_fetch/mesh_wr_data``), late by 0.6 to 0.8 ns because the tree reaches them over wires of about 1 mm between the macro rows. The scan-enable net of the clones broke the slew limit (5.34 ns) until repair_design ran with case analysis off.
