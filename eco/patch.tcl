# CMD_STATUS bit 2 (not_searching) and revision 0x03, as gates of the spare types over nets of the
# base layers; see the specification's spare cells and ECOs

# register addresses, which the address ports and registers take in the simulation that finds taps
set patch_addresses {0x00 0x04 0x10 0x14 0x18 0x1c 0x20 0x24 0x30 0x34 0x38}
set patch_address_sources {axi_araddr axi_awaddr u_cfg_regs.write_address}

# nets of the base that the patch reads: a port, or an instance and a pin on the net, and whether
# the patch takes the signal inverted, or a function that a net of the base must have
set patch_taps {
  status_read  {match {[port axi_araddr[2]] & [port axi_araddr[5]] & ~([port axi_araddr[0]] | [port axi_araddr[1]]
    | [port axi_araddr[3]] | [port axi_araddr[4]] | [port axi_araddr[6]] | [port axi_araddr[7]] | [port axi_araddr[8]]
    | [port axi_araddr[9]] | [port axi_araddr[10]] | [port axi_araddr[11]] | [port axi_araddr[12]]
    | [port axi_araddr[13]] | [port axi_araddr[14]] | [port axi_araddr[15]])}}
  core_up      {match {[port rst_core_n] & ~[pin {u_front_end.core_ready_q$_DFF_P_} QN]}}
  command_end  {match {~[pin {u_cfg_regs.request$_SDFFE_PP0P_} QN] & ~[pin {u_cfg_regs.bridge_complete$_SDFFE_PP0P_} QN]
    & [port rst_core_n] & ~[pin {u_front_end.core_ready_q$_DFF_P_} QN]}}
  cmd_address  {match {[pin {u_cfg_regs.write_address[0]$_DFF_P_} QN] & [pin {u_cfg_regs.write_address[1]$_DFF_P_} QN] & [pin {u_cfg_regs.write_address[2]$_DFF_P_} QN]
    & [pin {u_cfg_regs.write_address[3]$_DFF_P_} QN] & [pin {u_cfg_regs.write_address[4]$_DFF_P_} QN] & ~[pin {u_cfg_regs.write_address[5]$_DFF_P_} QN]
    & [pin {u_cfg_regs.write_address[6]$_DFF_P_} QN] & [pin {u_cfg_regs.write_address[7]$_DFF_P_} QN] & [pin {u_cfg_regs.write_address[8]$_DFF_P_} QN]
    & [pin {u_cfg_regs.write_address[9]$_DFF_P_} QN] & [pin {u_cfg_regs.write_address[10]$_DFF_P_} QN] & [pin {u_cfg_regs.write_address[11]$_DFF_P_} QN]
    & [pin {u_cfg_regs.write_address[12]$_DFF_P_} QN] & [pin {u_cfg_regs.write_address[13]$_DFF_P_} QN] & [pin {u_cfg_regs.write_address[14]$_DFF_P_} QN]
    & [pin {u_cfg_regs.write_address[15]$_DFF_P_} QN]}}
  cfg_reset_n  {port rst_cfg_n}
  arvalid      {port axi_arvalid}
  arready_n    {pin u_cfg_regs.axi_arready$_SDFF_PP0_ QN}
  error_n      {pin u_cfg_regs.bridge_error$_DFFE_PP_ QN}
  state_hi_n   {pin u_cfg_regs.held_word[97]$_DFF_P_ QN}
  busy_n       {pin u_cfg_regs.cmd_busy$_SDFF_PP0_ QN}
  bvalid_n     {pin u_cfg_regs.axi_bvalid$_SDFF_PP0_ QN}
  aw_held_n    {pin u_cfg_regs.aw_held$_SDFF_PP0_ QN}
  w_held_n     {pin u_cfg_regs.w_held$_SDFF_PP0_ QN}
  full_n       {pin u_cfg_regs.write_full$_DFF_P_ QN}
  rdata_2_old  {pin u_cfg_regs.axi_rdata[2]$_SDFFE_PP0P_ D}
}

# the new register, on a spare flip-flop of clk_cfg
set patch_flops {
  not_searching clk_cfg {D searching_d QN searching_q_n}
}

# gates in order from the taps: name, spare type, pins and nets
set patch_gates {
  write_held    NOR3x1  {A aw_held_n B w_held_n C full_n Y write_held}
  start_any_n   NAND2x1 {A cmd_address B write_held Y start_any_n}
  start_idle_n  NAND2x1 {A bvalid_n B busy_n Y start_idle_n}
  start         NOR2x1  {A start_any_n B start_idle_n Y start}
  command_cut   NOR2x1  {A busy_n B core_up Y command_cut}
  hold          NOR3x1  {A searching_q_n B start C command_cut Y hold}
  state_hi      INVx2   {A state_hi_n Y state_hi}
  cause         NOR2x1  {A error_n B state_hi Y cause}
  command_end_n INVx2   {A command_end Y command_end_n}
  next_n        AOI22x1 {A1 command_end A2 cause B1 command_end_n B2 hold Y next_n}
  cfg_reset     INVx2   {A cfg_reset_n Y cfg_reset}
  next          NOR2x1  {A next_n B cfg_reset Y searching_d}
  read_select_n NAND2x1 {A status_read B arvalid Y read_select_n}
  read_bit      NOR3x1  {A read_select_n B arready_n C searching_q_n Y read_bit}
  rdata_2       AO21x1  {A1 read_bit A2 cfg_reset_n B rdata_2_old Y rdata_2_new}
}

# base pins that move to a patch net
set patch_moves {
  {u_cfg_regs.axi_rdata[2]$_SDFFE_PP0P_} D rdata_2_new
}

# revision bits that move to the other tie of their pair
set patch_revision {
  0 high
}
