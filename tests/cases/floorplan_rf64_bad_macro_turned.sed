# ============================================================================
# floorplan_rf64_bad_macro_turned.sed : split-memory data macro mirrored, pins east
# ============================================================================
# level: scu_bank
# fails: macro-pins
/^ *- u_data_sram\.g_half\\\[0\\\]\.u_macro fakeregfile_64x64 /s/) N ;/) FN ;/
