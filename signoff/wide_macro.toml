# ============================================================================
# wide_macro.toml  Bank macro of the wide-bank derivative
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
