# ============================================================================
# settings.tcl
# Layout settings of release 1.4, the metal-only fix, over the compact
# derivative's
# ============================================================================

source flow/compact.tcl

# New pieces of wire lie on M2 to M4 (M1 inside the cells' pins), so that
# M5 to M9 and the vias V4 to V8 keep their masks.
set fix_signal_layers  M2-M4
