set "::so::activity(clk_core)" {2.36127e+08 0.5}
set "::so::activity(u_lookup.u_decision_gate.u_cell.GATE)" {23612.7 0.25}
set "::so::activity(u_store.u_sram.u_macro.A_MEN)" {70838.1 0.3}
set "::so::activity(u_store.u_sram.u_macro.A_REN)" {47225.4 0.2}
set "::so::activity(u_store.u_sram.u_macro.A_WEN)" {23612.7 0.1}
