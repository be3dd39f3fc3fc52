Worst paths of the release layout
=================================

The five paths with the least setup slack at SS and the five with the least
hold slack at FF, both in func, from the timing reports of the full
sign-off run of the release layout that wrote the record (``signoff run
signoff/dse.toml --record`` at commit d970bc9, folder build/signoff/record,
timing/func/SS/setup.rpt and timing/func/FF/hold.rpt).
The excerpts are written by ``flow/worst_paths.py RUN --corner SS --check
setup`` and ``--corner FF --check hold``: each data path from its launch to
its arrival (delay and time in ns), then the capture clock at the endpoint,
the uncertainty, the library time and the slack. Clock tree lines are left
out.

Setup at SS
-----------

All five start at snp_addr[0] and end at stale flags of the snoop window, and
share the path as far as the flag's own enable gate.

* What limits them: the snoop address arrives 425 ps into the 941 ps cycle
  (its port budget). It then passes some nine levels of logic that compare
  it with the window and its slot, a buffer tree that drives the flags of all
  128 slots, and two levels of each flag's next-state logic: 391 ps from the
  port to the flag on the worst path.
* What would be tried next at a faster clock: keep each slot's window
  membership as a registered bit that moves with BASE_LINE and NEXT_LINE, so
  the snoop needs only the slot decode and one AND level before the flags;
  failing that, ask the scheduler for a smaller snp_ input budget. Both change
  the RTL or the interface, which RTL freeze keeps as they are.

Hold at FF
----------

Four of the five end at macro pins of the line buffer (write data, write
enable, address), and one is a scan shift between neighbouring flops of the
line-buffer queue.

* What limits them: the fakeram_256x64 view asks 50 ps of hold at every
  input and is derated by 10% as a typical-only view. Each macro takes its
  clock from three levels above the leaf buffers, yet a register that drives
  it can still be clocked earlier (125.7 against 140.8 ps on the worst path),
  and the 50 ps must then come from the register and its wire. The routed ECO pads hold
  to 2 ps (runs/hold_repair.rst), so these ends sit at +1.8 to +2.0 ps. The
  scan path runs from queue[234][1] to queue[233][1], whose clocks come from
  different gated branches 27.6 ps apart, with no cell between QN and SI.
* What would be tried next: hold does not depend on the period, so a faster
  clock leaves these as they are. A real macro view with its own hold figure
  would replace the 50 ps estimate; a chain ordered within one gated branch
  would take the skew out of the scan path.

Setup excerpts
--------------

::

    setup at SS (func), 10 paths in build/signoff/record/timing/func/SS/setup.rpt, the 5 with least slack:
    1. slack +27.1 ps
      Startpoint: snp_addr[0] (input port clocked by clk)
      Endpoint: u_control.u_sequencer.stale[103]$_SDFF_PP0_
          0.4250  0.6930  ^ input external delay
          0.0023  0.6953  ^ snp_addr[0] (in)
          0.0152  0.7104  ^ input4684/Y (BUFx6f_ASAP7_75t_SL)
          0.0043  0.7147  v rebuffer721/Y (INVx2_ASAP7_75t_SL)
          0.0322  0.7470  v _075564_/Y (OA211x2_ASAP7_75t_SL)
          0.0293  0.7763  v _075565_/Y (AO221x1_ASAP7_75t_SL)
          0.0250  0.8012  v _075566_/Y (OA332x1_ASAP7_75t_SL)
          0.0303  0.8316  v _075567_/Y (OA332x2_ASAP7_75t_SL)
          0.0122  0.8438  ^ _075568_/Y (OAI21x1_ASAP7_75t_SL)
          0.0315  0.8753  ^ _084520_/Y (AND5x2_ASAP7_75t_SL)
          0.0054  0.8807  v _084521_/Y (INVx2_ASAP7_75t_SL)
          0.0219  0.9026  v _090700_/Y (OR2x2_ASAP7_75t_SL)
          0.0122  0.9148  ^ _090750_/Y (OAI21x1_ASAP7_75t_SL)
          0.0137  0.9285  v rebuffer5933/Y (INVx4_ASAP7_75t_SL)
          0.0145  0.9430  ^ rebuffer5934/Y (INVx8_ASAP7_75t_SL)
          0.0370  0.9799  ^ _091008_/Y (AND3x4_ASAP7_75t_SL)
          0.0255  1.0054  ^ rebuffer7003/Y (BUFx12f_ASAP7_75t_SL)
          0.0144  1.0198  v rebuffer3934/Y (INVx13_ASAP7_75t_SL)
          0.0257  1.0455  v remap6161/Y (OR2x2_ASAP7_75t_SL)
          0.0322  1.0777  v _091048_/Y (AO331x1_ASAP7_75t_SL)
          0.0089  1.0866  ^ _091049_/Y (INVx1_ASAP7_75t_SL)
          0.0000  1.0867  ^ u_control.u_sequencer.stale[103]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L)
                  1.0867  data arrival time
          0.0004  1.1639  ^ u_control.u_sequencer.stale[103]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
         -0.0280  1.1359  clock uncertainty
         -0.0221  1.1138  library setup time
                  0.0271  slack (MET)
    2. slack +27.6 ps
      Startpoint: snp_addr[0] (input port clocked by clk)
      Endpoint: u_control.u_sequencer.stale[119]$_SDFF_PP0_
          0.4250  0.6930  ^ input external delay
          0.0023  0.6953  ^ snp_addr[0] (in)
          0.0152  0.7104  ^ input4684/Y (BUFx6f_ASAP7_75t_SL)
          0.0043  0.7147  v rebuffer721/Y (INVx2_ASAP7_75t_SL)
          0.0322  0.7470  v _075564_/Y (OA211x2_ASAP7_75t_SL)
          0.0293  0.7763  v _075565_/Y (AO221x1_ASAP7_75t_SL)
          0.0250  0.8012  v _075566_/Y (OA332x1_ASAP7_75t_SL)
          0.0303  0.8316  v _075567_/Y (OA332x2_ASAP7_75t_SL)
          0.0122  0.8438  ^ _075568_/Y (OAI21x1_ASAP7_75t_SL)
          0.0315  0.8753  ^ _084520_/Y (AND5x2_ASAP7_75t_SL)
          0.0054  0.8807  v _084521_/Y (INVx2_ASAP7_75t_SL)
          0.0219  0.9026  v _090700_/Y (OR2x2_ASAP7_75t_SL)
          0.0122  0.9148  ^ _090750_/Y (OAI21x1_ASAP7_75t_SL)
          0.0137  0.9285  v rebuffer5933/Y (INVx4_ASAP7_75t_SL)
          0.0145  0.9430  ^ rebuffer5934/Y (INVx8_ASAP7_75t_SL)
          0.0370  0.9799  ^ _091008_/Y (AND3x4_ASAP7_75t_SL)
          0.0255  1.0054  ^ rebuffer7003/Y (BUFx12f_ASAP7_75t_SL)
          0.0144  1.0198  v rebuffer3934/Y (INVx13_ASAP7_75t_SL)
          0.0257  1.0455  v remap6255/Y (OR2x2_ASAP7_75t_SL)
          0.0322  1.0777  v _091227_/Y (AO331x1_ASAP7_75t_SL)
          0.0093  1.0870  ^ _091228_/Y (INVx1_ASAP7_75t_SL)
          0.0000  1.0871  ^ u_control.u_sequencer.stale[119]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L)
                  1.0871  data arrival time
          0.0007  1.1647  ^ u_control.u_sequencer.stale[119]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
         -0.0280  1.1367  clock uncertainty
         -0.0220  1.1147  library setup time
                  0.0276  slack (MET)
    3. slack +27.7 ps
      Startpoint: snp_addr[0] (input port clocked by clk)
      Endpoint: u_control.u_sequencer.stale[17]$_SDFF_PP0_
          0.4250  0.6930  ^ input external delay
          0.0023  0.6953  ^ snp_addr[0] (in)
          0.0152  0.7104  ^ input4684/Y (BUFx6f_ASAP7_75t_SL)
          0.0043  0.7147  v rebuffer721/Y (INVx2_ASAP7_75t_SL)
          0.0322  0.7470  v _075564_/Y (OA211x2_ASAP7_75t_SL)
          0.0293  0.7763  v _075565_/Y (AO221x1_ASAP7_75t_SL)
          0.0250  0.8012  v _075566_/Y (OA332x1_ASAP7_75t_SL)
          0.0303  0.8316  v _075567_/Y (OA332x2_ASAP7_75t_SL)
          0.0122  0.8438  ^ _075568_/Y (OAI21x1_ASAP7_75t_SL)
          0.0315  0.8753  ^ _084520_/Y (AND5x2_ASAP7_75t_SL)
          0.0054  0.8807  v _084521_/Y (INVx2_ASAP7_75t_SL)
          0.0219  0.9026  v _090700_/Y (OR2x2_ASAP7_75t_SL)
          0.0122  0.9148  ^ _090750_/Y (OAI21x1_ASAP7_75t_SL)
          0.0137  0.9285  v rebuffer5933/Y (INVx4_ASAP7_75t_SL)
          0.0145  0.9430  ^ rebuffer5934/Y (INVx8_ASAP7_75t_SL)
          0.0370  0.9799  ^ _091008_/Y (AND3x4_ASAP7_75t_SL)
          0.0255  1.0054  ^ rebuffer7003/Y (BUFx12f_ASAP7_75t_SL)
          0.0144  1.0198  v rebuffer3934/Y (INVx13_ASAP7_75t_SL)
          0.0258  1.0456  v remap6203/Y (OR2x2_ASAP7_75t_SL)
          0.0322  1.0778  v _091241_/Y (AO331x1_ASAP7_75t_SL)
          0.0091  1.0869  ^ _091242_/Y (INVx1_ASAP7_75t_SL)
          0.0000  1.0869  ^ u_control.u_sequencer.stale[17]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L)
                  1.0869  data arrival time
          0.0008  1.1647  ^ u_control.u_sequencer.stale[17]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
         -0.0280  1.1367  clock uncertainty
         -0.0221  1.1147  library setup time
                  0.0277  slack (MET)
    4. slack +28.1 ps
      Startpoint: snp_addr[0] (input port clocked by clk)
      Endpoint: u_control.u_sequencer.stale[68]$_SDFF_PP0_
          0.4250  0.6930  ^ input external delay
          0.0023  0.6953  ^ snp_addr[0] (in)
          0.0152  0.7104  ^ input4684/Y (BUFx6f_ASAP7_75t_SL)
          0.0043  0.7147  v rebuffer721/Y (INVx2_ASAP7_75t_SL)
          0.0322  0.7470  v _075564_/Y (OA211x2_ASAP7_75t_SL)
          0.0293  0.7763  v _075565_/Y (AO221x1_ASAP7_75t_SL)
          0.0250  0.8012  v _075566_/Y (OA332x1_ASAP7_75t_SL)
          0.0303  0.8316  v _075567_/Y (OA332x2_ASAP7_75t_SL)
          0.0122  0.8438  ^ _075568_/Y (OAI21x1_ASAP7_75t_SL)
          0.0315  0.8753  ^ _084520_/Y (AND5x2_ASAP7_75t_SL)
          0.0054  0.8807  v _084521_/Y (INVx2_ASAP7_75t_SL)
          0.0219  0.9026  v _090700_/Y (OR2x2_ASAP7_75t_SL)
          0.0122  0.9148  ^ _090750_/Y (OAI21x1_ASAP7_75t_SL)
          0.0137  0.9285  v rebuffer5933/Y (INVx4_ASAP7_75t_SL)
          0.0145  0.9430  ^ rebuffer5934/Y (INVx8_ASAP7_75t_SL)
          0.0370  0.9799  ^ _091008_/Y (AND3x4_ASAP7_75t_SL)
          0.0255  1.0054  ^ rebuffer7003/Y (BUFx12f_ASAP7_75t_SL)
          0.0173  1.0227  v _091009_/Y (INVx5_ASAP7_75t_SL)
          0.0254  1.0482  v remap6133/Y (OR2x2_ASAP7_75t_SL)
          0.0322  1.0804  v _091510_/Y (AO331x1_ASAP7_75t_SL)
          0.0102  1.0906  ^ _091511_/Y (INVx1_ASAP7_75t_SL)
          0.0001  1.0906  ^ u_control.u_sequencer.stale[68]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                  1.0906  data arrival time
          0.0008  1.1648  ^ u_control.u_sequencer.stale[68]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
         -0.0280  1.1368  clock uncertainty
         -0.0181  1.1187  library setup time
                  0.0281  slack (MET)
    5. slack +28.6 ps
      Startpoint: snp_addr[0] (input port clocked by clk)
      Endpoint: u_control.u_sequencer.stale[92]$_SDFF_PP0_
          0.4250  0.6930  ^ input external delay
          0.0023  0.6953  ^ snp_addr[0] (in)
          0.0152  0.7104  ^ input4684/Y (BUFx6f_ASAP7_75t_SL)
          0.0043  0.7147  v rebuffer721/Y (INVx2_ASAP7_75t_SL)
          0.0322  0.7470  v _075564_/Y (OA211x2_ASAP7_75t_SL)
          0.0293  0.7763  v _075565_/Y (AO221x1_ASAP7_75t_SL)
          0.0250  0.8012  v _075566_/Y (OA332x1_ASAP7_75t_SL)
          0.0303  0.8316  v _075567_/Y (OA332x2_ASAP7_75t_SL)
          0.0122  0.8438  ^ _075568_/Y (OAI21x1_ASAP7_75t_SL)
          0.0315  0.8753  ^ _084520_/Y (AND5x2_ASAP7_75t_SL)
          0.0054  0.8807  v _084521_/Y (INVx2_ASAP7_75t_SL)
          0.0219  0.9026  v _090700_/Y (OR2x2_ASAP7_75t_SL)
          0.0122  0.9148  ^ _090750_/Y (OAI21x1_ASAP7_75t_SL)
          0.0137  0.9285  v rebuffer5933/Y (INVx4_ASAP7_75t_SL)
          0.0145  0.9430  ^ rebuffer5934/Y (INVx8_ASAP7_75t_SL)
          0.0370  0.9799  ^ _091008_/Y (AND3x4_ASAP7_75t_SL)
          0.0255  1.0054  ^ rebuffer7003/Y (BUFx12f_ASAP7_75t_SL)
          0.0129  1.0183  v rebuffer3963/Y (INVx4_ASAP7_75t_SL)
          0.0236  1.0419  v remap6245/Y (OR2x2_ASAP7_75t_SL)
          0.0322  1.0741  v _091243_/Y (AO331x1_ASAP7_75t_SL)
          0.0090  1.0831  ^ _091244_/Y (INVx1_ASAP7_75t_SL)
          0.0000  1.0832  ^ u_control.u_sequencer.stale[92]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L)
                  1.0832  data arrival time
          0.0005  1.1618  ^ u_control.u_sequencer.stale[92]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
         -0.0280  1.1338  clock uncertainty
         -0.0221  1.1117  library setup time
                  0.0286  slack (MET)

Hold excerpts
-------------

::

    hold at FF (func), 10 paths in build/signoff/record/timing/func/FF/hold.rpt, the 5 with least slack:
    1. slack +1.8 ps
      Startpoint: u_datapath.u_line_buffer.g_macro[3].write_data[12]$_DFF_P_
      Endpoint: u_datapath.u_line_buffer.g_macro[3].u_sram.u_macro
          0.0012  0.1257  ^ u_datapath.u_line_buffer.g_macro[3].write_data[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          0.0407  0.1664  ^ u_datapath.u_line_buffer.g_macro[3].write_data[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.0238  0.1902  v _064090_/Y (INVx1_ASAP7_75t_L)
          0.0028  0.1929  v u_datapath.u_line_buffer.g_macro[3].u_sram.u_macro/wd_in[12] (fakeram_256x64)
                  0.1929  data arrival time
          0.0020  0.1408  ^ u_datapath.u_line_buffer.g_macro[3].u_sram.u_macro/clk (fakeram_256x64)
          0.0080  0.1488  clock uncertainty
          0.0500  0.1912  library hold time
                  0.0018  slack (MET)
    2. slack +1.9 ps
      Startpoint: u_datapath.u_line_buffer.g_macro[7].write$_SDFF_PP0_
      Endpoint: u_datapath.u_line_buffer.g_macro[7].u_sram.u_macro
          0.0001  0.1405  ^ u_datapath.u_line_buffer.g_macro[7].write$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
          0.0300  0.1705  ^ u_datapath.u_line_buffer.g_macro[7].write$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
          0.0145  0.1850  v _066138_/Y (INVx1_ASAP7_75t_L)
          0.0004  0.1854  v u_datapath.u_line_buffer.g_macro[7].u_sram.u_macro/we_in (fakeram_256x64)
                  0.1854  data arrival time
          0.0020  0.1379  ^ u_datapath.u_line_buffer.g_macro[7].u_sram.u_macro/clk (fakeram_256x64)
          0.0080  0.1459  clock uncertainty
          0.0500  0.1835  library hold time
                  0.0019  slack (MET)
    3. slack +2.0 ps
      Startpoint: u_datapath.u_line_buffer.g_macro[3].write_data[46]$_DFF_P_
      Endpoint: u_datapath.u_line_buffer.g_macro[3].u_sram.u_macro
          0.0004  0.1250  ^ u_datapath.u_line_buffer.g_macro[3].write_data[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          0.0343  0.1593  ^ u_datapath.u_line_buffer.g_macro[3].write_data[46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.0262  0.1855  v _058795_/Y (INVx1_ASAP7_75t_L)
          0.0076  0.1931  v u_datapath.u_line_buffer.g_macro[3].u_sram.u_macro/wd_in[46] (fakeram_256x64)
                  0.1931  data arrival time
          0.0020  0.1408  ^ u_datapath.u_line_buffer.g_macro[3].u_sram.u_macro/clk (fakeram_256x64)
          0.0080  0.1488  clock uncertainty
          0.0500  0.1912  library hold time
                  0.0020  slack (MET)
    4. slack +2.0 ps
      Startpoint: u_datapath.u_line_buffer.g_macro[3].address[7]$_DFF_P_
      Endpoint: u_datapath.u_line_buffer.g_macro[3].u_sram.u_macro
          0.0002  0.1423  ^ u_datapath.u_line_buffer.g_macro[3].address[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          0.0315  0.1738  ^ u_datapath.u_line_buffer.g_macro[3].address[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.0146  0.1884  v _054164_/Y (INVx1_ASAP7_75t_L)
          0.0005  0.1889  v u_datapath.u_line_buffer.g_macro[3].u_sram.u_macro/addr_in[7] (fakeram_256x64)
                  0.1889  data arrival time
          0.0020  0.1408  ^ u_datapath.u_line_buffer.g_macro[3].u_sram.u_macro/clk (fakeram_256x64)
          0.0080  0.1488  clock uncertainty
          0.0500  0.1869  library hold time
                  0.0020  slack (MET)
    5. slack +2.0 ps
      Startpoint: u_datapath.u_line_buffer.queue[234][1]$_DFFE_PP_
      Endpoint: u_datapath.u_line_buffer.queue[233][1]$_DFFE_PP_
          0.0008  0.1366  ^ u_datapath.u_line_buffer.queue[234][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
          0.0324  0.1690  v u_datapath.u_line_buffer.queue[234][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
          0.0002  0.1692  v u_datapath.u_line_buffer.queue[233][1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                  0.1692  data arrival time
          0.0008  0.1642  ^ u_datapath.u_line_buffer.queue[233][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
          0.0080  0.1722  clock uncertainty
          0.0064  0.1672  library hold time
                  0.0020  slack (MET)
