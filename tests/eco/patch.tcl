# ------------------------------------------------------------------
# patch.tcl   dry run's gates on spare cells
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Signals of the routed block
# ------------------------------------------------------------------

# net NAME      an existing net
# pin INST PIN  the net that an existing pin is on before the patch
# tree NET      the branch of a buffer tree from NET nearest the gate that
#               has room for another load
# low           the pin stays on its spare group's tie cell
set eco_signals {
    addr0     {net u_cdc.c_addr[0]}
    addr1     {net u_cdc.c_addr[1]}
    addr2     {net u_cdc.c_addr[2]}
    addr3     {net u_cdc.c_addr[3]}
    addr4     {net u_cdc.c_addr[4]}
    addr5     {net u_cdc.c_addr[5]}
    addr6     {net u_cdc.c_addr[6]}
    addr7     {net u_cdc.c_addr[7]}
    valid     {net u_cdc.c_valid}
    write     {net u_cdc.c_write}
    snapshot  {net u_regs.snapshot}
    lag_sat   {net u_lag_writer.lag_sat}
    level_sat {net u_interp.level_sat}
    reset     {tree core_rst_n}
    clock     {tree clk}
    rdata4    {pin u_regs.acc_rdata[4]$_SDFFE_PP0P_ D}
    rdata5    {pin u_regs.acc_rdata[5]$_SDFFE_PP0P_ D}
    low       {low}
}

# ------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------

# Name, cell and pin connections; a name that is not a signal above is a
# new net. Register reads of the identity (address 0x00) and status (0x01)
# words first. The core reset joins each register's logic at its last gate,
# so that its large tree adds little to the paths.
set eco_gates {
    addr_12      sg13g2_nor2_1    {A addr1 B addr2 Y addr_12_low}
    addr_34      sg13g2_nor2_1    {A addr3 B addr4 Y addr_34_low}
    addr_56      sg13g2_nor2_1    {A addr5 B addr6 Y addr_56_low}
    addr_7       sg13g2_inv_2     {A addr7 Y addr_7_low}
    addr_1234    sg13g2_nand2_1   {A addr_12_low B addr_34_low Y addr_1234_set}
    addr_567     sg13g2_nand2_1   {A addr_56_low B addr_7_low Y addr_567_set}
    read_run     sg13g2_inv_2     {A valid Y read_idle}
    read_strobe  sg13g2_nor2_1    {A read_idle B write Y local_read}
    addr_low     sg13g2_nor2_1    {A addr_1234_set B addr_567_set Y addr_below_2}
    read_low     sg13g2_nand2_1   {A local_read B addr_below_2 Y low_read_n}
    read_id      sg13g2_nor2_1    {A low_read_n B addr0 Y id_read}
    read_low_p   sg13g2_inv_2     {A low_read_n Y low_read}

    rdata4_n     sg13g2_inv_2     {A rdata4 Y rdata4_n}
    read_id_n    sg13g2_inv_2     {A id_read Y id_read_n}
    rdata4_or    sg13g2_nand2_1   {A rdata4_n B id_read_n Y rdata4_set}
    rdata4_new   sg13g2_mux2_1    {A0 rdata4 A1 rdata4_set S reset X rdata4_patched}
    rdata5_read  sg13g2_a21oi_1   {A1 low_read A2 lag_sat_seen B1 id_read Y rdata5_set_n}
    rdata5_n     sg13g2_inv_2     {A rdata5 Y rdata5_n}
    rdata5_or    sg13g2_nand2_1   {A rdata5_n B rdata5_set_n Y rdata5_set}
    rdata5_new   sg13g2_mux2_1    {A0 rdata5 A1 rdata5_set S reset X rdata5_patched}

    sticky_or    sg13g2_nor2_1    {A lag_sat_seen B lag_sat Y sticky_clear}
    snapshot_n   sg13g2_inv_2     {A snapshot Y snapshot_n}
    sticky_run   sg13g2_nand2_1   {A reset B snapshot_n Y sticky_stop}
    sticky_next  sg13g2_nor2_1    {A sticky_clear B sticky_stop Y lag_sat_next}
    tie_high     sg13g2_inv_2     {A low Y high}
    sticky       sg13g2_sdfrbpq_1 {D lag_sat_next CLK clock RESET_B high SCD low SCE low Q lag_sat_seen}

    level_or     sg13g2_nor2_1    {A level_sat B lag_sat Y level_or_n}
    level_or_p   sg13g2_inv_2     {A level_or_n Y level_or_lag}
}

# New nets are named eco_SIGNAL, except a new register's output, which takes
# the register's name in the patched RTL so that the equivalence check can
# pair the two.
set eco_names {
    lag_sat_seen u_regs.lag_sat_seen
}

# ------------------------------------------------------------------
# Pins that move to a new net
# ------------------------------------------------------------------

# pin INST PIN             that pin
# cone SIGNAL INST PIN     the loads of SIGNAL in the logic cone that ends
#                          at that pin
set eco_moves {
    {pin u_regs.acc_rdata[4]$_SDFFE_PP0P_ D}             rdata4_patched
    {pin u_regs.acc_rdata[5]$_SDFFE_PP0P_ D}             rdata5_patched
    {cone level_sat u_result.res_data[62]$_SDFF_PP0_ D} level_or_lag
}
