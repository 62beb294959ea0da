# A lead plan that no tree can meet: every SRAM 2 ns ahead of its read registers
set sram_clock_lead {u_chest_ram0 2.0 u_chest_ram1 2.0 u_robust_ram0 2.0 u_robust_ram1 2.0
    u_tmap_ram0 2.0 u_tmap_ram1 2.0 u_tmap_ram2 2.0 u_tmap_ram3 2.0}
