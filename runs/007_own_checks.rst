007 Own checks and the noise-floor path
=======================================

Run: ``make checks`` at 00:01 on the layout of the first passing sign-off (commit 96829a6,
final stage ``7_eco``, which the ECO copied unchanged from the routed database).

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - measured
     - verdict
   * - core_clk insertion delay, SS / TT / FF
     - 380 ps
     - 296.7 / 221.0 / 177.2 ps
     - pass
   * - core_clk skew over all sinks with SRAMs, SS / TT / FF
     - 60 ps
     - 53.7 / 44.9 / 40.7 ps (registers alone 34.8 / 30.9 / 29.5)
     - pass
   * - SLVT share of cells
     - 35%
     - 4.2% (3,338 of 79,316)
     - pass
   * - floorplan on the routed layout
     - 3:2, pins by edge, macro orientation, chains
     - utilization 65.4% without fill
     - pass
   * - scan shift, 16 chains
     - every bit after the chain's length
     - 128 bits a chain, none wrong; lengths 954 (14 chains) and 953 (2)
     - pass
   * - four-state reset, control outputs
     - never unknown after reset
     - 2,000 core cycles, 142 cfg cycles
     - pass
   * - noise-floor loop at SS with 5% OCV
     - no negative slack
     - +79.3 ps; clock spread 4.6 ps over the 28 level registers, 6.5 ps over all 181
     - pass

The clock figures come from our own extraction with one RC set for every corner, and take
the latest arrival at each sink; sign-off's own figures for the same layout are 265 ps of
insertion and 32.5 ps of skew. The SRAM clock pins arrive about 19 ps before the earliest
register, which is most of the 53.7 ps spread at SS.

Clock-path slew is not limited by the constraints (no ``set_max_transition``), so it has no
check of its own; sign-off's clock slew at registers was 22.9 ps at the typical corner
against its 60 ps bar.

Each check was seen to fail on a bad input: tighter limits and a 120 ps source latency for
the clock check, all cells renamed to SLVT, a chain report one or two flops longer for the
scan check, an ingress register left without reset for the four-state check, and a 560 ps
period for the noise-floor report (-69.7 ps). The landing gates failed the same way: the
floorplan check on a copy with ``wien_ram`` flipped, one ``pilot_data`` pin moved to the
south edge and one flop moved between chains (three FAIL lines); the routed-flow gate on a
log with three router violations; and the equivalence proof on a netlist copy with one
output buffer turned into an inverter (not equivalent, on ``est_symbol[7]``). A second bad
netlist, with one AND gate turned into an OR gate, left the proof undecided after 13
minutes, which the make target also counts as a failure.

The recursion's worst path, from the report (times in ps):

.. code-block:: text

   # within u_denoise.u_noise_floor
   Startpoint: u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
      Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------
                    0.0    0.0   clock core_clk (rise edge)
                    0.0    0.0   clock source latency
     11.6   44.7   24.4   24.4 ^ core_clk (in)
     34.0   48.8   47.0   71.3 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     16.4   29.4   57.5  128.8 ^ clkbuf_leaf_1_core_clk/Y (BUFx12_ASAP7_75t_L)
      1.2   11.1   23.0  151.8 ^ u_denoise.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     14.3   24.2   31.0  182.7 ^ clkbuf_0__016514_/Y (BUFx12_ASAP7_75t_L)
     12.0   21.5   37.0  219.8 ^ clkbuf_2_3__f__016514_/Y (BUFx12_ASAP7_75t_L)
      3.8   14.5   30.2  249.9 ^ clkbuf_4_11__f__016514_/Y (BUFx8_ASAP7_75t_L)
     12.5   27.1   34.9  284.9 ^ clkbuf_leaf_50__016514_/Y (BUFx8_ASAP7_75t_L)
            27.1    0.2  285.1 ^ u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      6.3   72.1   95.9  380.9 v u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      3.9   57.8   38.2  419.1 ^ _088508_/Y (INVx1_ASAP7_75t_SL)
      1.0   20.8   32.6  451.7 ^ _088784_/Y (AO22x1_ASAP7_75t_L)
      3.3   46.6   42.7  494.4 ^ _088785_/Y (AO22x1_ASAP7_75t_L)
      1.8   27.0   21.4  515.8 v _088902_/Y (INVx1_ASAP7_75t_L)
      2.5   87.1   47.2  563.0 ^ _088903_/CON (FAx1_ASAP7_75t_L)
      1.8   70.9   90.0  653.0 v _117655_/SN (FAx1_ASAP7_75t_L)
      2.2   41.2   27.3  680.3 ^ _117657_/Y (INVx1_ASAP7_75t_SL)
      1.2   29.8   19.0  699.3 v _120711_/Y (NOR2x1_ASAP7_75t_L)
      1.1   11.6   29.3  728.6 v _120712_/Y (AND2x2_ASAP7_75t_L)
      1.6   19.8   29.6  758.2 v _120730_/Y (AO21x1_ASAP7_75t_L)
      1.3   30.9   18.2  776.5 ^ _120731_/Y (AOI21x1_ASAP7_75t_L)
      2.1   27.2   21.0  797.5 v _124556_/Y (OAI21x1_ASAP7_75t_L)
      0.9   22.6   17.0  814.5 ^ _124558_/Y (AOI21x1_ASAP7_75t_L)
      0.5   12.1   32.2  846.8 v remap13834/Y (XOR2x2_ASAP7_75t_L)
      0.6   14.9   29.8  876.6 v remap13835/Y (AO22x1_ASAP7_75t_L)
            14.9    0.0  876.6 v u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                         876.6   data arrival time
   
                  709.0  709.0   clock core_clk (rise edge)
                    0.0  709.0   clock source latency
     11.3   44.0   21.4  730.4 ^ core_clk (in)
     32.1   46.6   41.8  772.2 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     15.2   27.8   50.6  822.8 ^ clkbuf_leaf_1_core_clk/Y (BUFx12_ASAP7_75t_L)
      0.9    9.7   19.4  842.2 ^ u_denoise.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     13.2   23.0   27.2  869.4 ^ clkbuf_0__016514_/Y (BUFx12_ASAP7_75t_L)
     10.5   20.1   32.1  901.4 ^ clkbuf_2_3__f__016514_/Y (BUFx12_ASAP7_75t_L)
      3.2   13.6   26.4  927.8 ^ clkbuf_4_11__f__016514_/Y (BUFx8_ASAP7_75t_L)
     10.0   23.8   29.5  957.4 ^ clkbuf_leaf_50__016514_/Y (BUFx8_ASAP7_75t_L)
            23.8    0.1  957.5 ^ u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                  -21.0  936.5   clock uncertainty
                   36.5  973.1   clock reconvergence pessimism
                  -17.2  955.9   library setup time
                         955.9   data required time
   -------------------------------------------------------------------
                         955.9   data required time
                        -876.6   data arrival time
   -------------------------------------------------------------------
                          79.3   slack (MET)
   
   
