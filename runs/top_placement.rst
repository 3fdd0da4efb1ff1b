Top placement trials
====================

Five placement runs of ``sf_top`` on the placed slice's abstract took the worst setup path at SS from -718 ps to -54 ps, inside the goal of -55 ps. Each ran ``make top-place`` at 4 threads. The slice's timing view was written from its placed database, without a clock tree, so the top's figures are estimates. The picture of the last run is ``sf_top_place.png``: eight slices stacked in order, the queues, crossbar and register file in the west column, and the result-port buffers in the east strip.

P-T1: scan enable and the register read multiplexer
---------------------------------------------------

::

   Setup at slow: WNS -717.7 ps, TNS -538634.5 ps
       -717.7 ps  scan_en -> u_crossbar.g_slice[5].core_q[0]$_DFFE_PP_/SE
       -410.8 ps  u_cfg_port.port_addr[1]$_DFFE_PP_/QN -> u_regfile.port_rdata[9]$_DFFE_PP_/D

The flow's constraints leave ``scan_en`` free (case R8), so its fan-out to every scan enable was timed at the 1.111 ns functional period. It changes only between shift and capture under the 10 ns shift clock, so the flow's SDC gives it the nine clk periods of one shift period; the sign-off modes hold it by case analysis. The second path was the register read multiplexer over the whole stack inside the 1 ns crossing bound. The ``clk`` side now copies the held access into its own registers first (case P4).

P-T2: scan input into the slices
--------------------------------

::

   Setup at slow: WNS -460.4 ps, TNS -7213.4 ps
       -460.4 ps  scan_in[14] -> g_slice[7].u_slice/scan_in[0]

The scan flip-flop's SI setup arc has no condition on its scan enable, so ``scan_in`` was timed into the slices at the functional period. Outside shift these paths get nine clk periods. The written reason is that sign-off's equivalence check, which holds ``scan_en`` at 0, proves every register equal to the RTL, which has no path from ``scan_in``; that check has not run yet.

P-T3: reset into the result ports
---------------------------------

::

   Setup at slow: WNS -384.2 ps, TNS -2874.8 ps
       -384.2 ps  u_reset.reset_n$_DFF_P_/QN -> res_valid[0]

Each slice gated ``res_valid`` with the top's reset register, which put the west column's reset flop in front of the east ports' 555 ps output delay. The result queue now takes that reset directly and ``res_valid`` comes from a flop (case P3).

P-T4 and P-T5: register read selects
------------------------------------

::

   Setup at slow: WNS -101.4 ps, TNS -977.0 ps
       -101.4 ps  u_regfile.held_addr[1]$_DFFE_PP_/QN -> u_regfile.port_rdata[13]$_DFFE_PP_/D

The decode of the copied index fanned out to the status of all eight slices. The decode now goes into registered one-hot selects, and the access takes one more clk cycle. P-T5 then read -54.1 ps. Its worst paths still run from ``u_regfile.select_log`` to ``port_rdata``, through a chain of nine buffers along the stack (about 495 ps), which is where repair after the clock tree has to work.

.. list-table::
   :header-rows: 1

   * - Figure
     - P-T1
     - P-T5
   * - Cells (without buffers)
     - 19,249 (12,215)
     - 19,460 (12,225)
   * - Die
     - 203.7 x 770.0 um core
     - 209.5 x 787.3 um die
   * - Utilization outside the slices
     - not recorded
     - 9.2%
   * - WNS / TNS at SS (ps)
     - -717.7 / -538,634.5
     - -54.1 / -131.6
   * - Hold WNS at FF (ps)
     - 9.4
     - 14.0

The top's own logic came to 13,616 cells after synthesis, against a plan of about 15,000. Its scan chains 16 to 18 hold 749, 749 and 750 ``clk`` flip-flops, and chain 19 holds the 38 ``cfg_clk`` flip-flops.

P-T6: committed RTL
-------------------

After the register read was split over two cycles, the placement of commit 629b0f7 (same settings) read::

   Setup at slow: WNS -110.2 ps, TNS -432.9 ps
       -110.2 ps  g_slice[7].u_slice/scan_out[0] -> scan_out[14]
       -109.2 ps  g_core[0].u_queue.head_data[11]$_DFFE_PP_/QN -> scan_out[17]

A report to register data pins alone, in the same session, gave a worst slack of +41.6 ps (``u_regfile.port_rdata[6]``), and the crossbar registers +148.7 ps. Every register-to-register path therefore meets, and the crossbar has 149 ps to spare. The misses are the scan outputs: the flow's SDC leaves ``scan_en`` free, so the gate on the slices' chain outputs does not hold them, and the top's own chains 16 and 17 end at queue flops far from their south-edge pins. In the sign-off ``func`` mode the slices' chain outputs are held low by ``scan_en``, but chains 16 to 18 are not. The stitch order has to end those chains near the south edge, which is open.

Not checked in these runs
-------------------------

No clock tree, no routing, and the slice view from placement. The crossbar path, the plan's main risk at the top, was not among the three worst paths of P-T5, but its own slack was not reported.
