ifp_top placement
=================

The top was synthesized with the four partitions as black boxes (8,214
cells, 2,647 flops) and placed with the partitions' abstract and slow timing
view, at the slow corner with 5% OCV and the setup uncertainty.

All failing setup paths run from the merge buffer's read port into its
capture registers, which stand at the buffer's pins. The macro alone takes
6.98 ns to B_DOUT with the late derate, and the scan flop's setup and the
uncertainty leave nothing for wire::

  u_merge.u_buffer.u_macro/B_DOUT[20] (RM_IHPSG13_2P_512x32_c2_bm_bist)  6.98
  u_merge.u_buffer.read_data[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)           7.24
  library setup time                                                   -0.33
  slack (VIOLATED)                                                     -0.11

The plan gives these paths useful skew: the memory's clock may come up to
0.5 ns before its capture registers' clock. That is for the clock tree, which
was not run, so the figure stands at placement.

The scan output of chain 18 first shared its tie cell with constant AXI
outputs, so stitching drove m_axi_arsize[0] from the sensor pipeline (-5.11 ns
against core_clk). Each scan output now gets a net of its own.

=============================  ==================  ===============
figure                         first placement     current
=============================  ==================  ===============
setup WNS / TNS (ns)           -5.11 / -288.1      -0.126 / -0.508
hold WNS (ns), ideal clocks    -0.52               -0.565
placed cells                   11,213              11,564
utilization of the strip (%)   26.0                26.7
=============================  ==================  ===============

The strip is 4742.4 x 249.48 um, set by the partitions' width and the merge
buffer's height, so the top's 8,214 cells (20,000 in the plan) fill only a
quarter of it. Clock tree, routing and sign-off were not run.
