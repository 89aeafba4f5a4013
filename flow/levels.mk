# LEVELS
# Partitions come first, since the top places their abstracts.
LEVELS = tmb_bank tmb_xlat tmb_top
PARTITIONS = tmb_bank tmb_xlat

# RTL OF EACH LEVEL
# The package and the wrappers serve every level; the top reads the partitions' port lists only.
SHARED_RTL = rtl/tmb_pkg.sv rtl/tmb_clock_gate.sv rtl/tmb_payload_ram.sv rtl/tmb_record_ram.sv \
  rtl/tmb_sync.sv rtl/tmb_reset_sync.sv rtl/tmb_reset_mux.sv
tmb_bank.rtl = $(SHARED_RTL) $(sort $(wildcard rtl/tmb_bank*.sv))
tmb_xlat.rtl = $(SHARED_RTL) $(sort $(wildcard rtl/tmb_xlat*.sv))
tmb_top.rtl = $(SHARED_RTL) $(sort $(wildcard rtl/tmb_top*.sv)) rtl/tmb_bank.sv rtl/tmb_xlat.sv

# PER-LEVEL SYNTHESIS SETTINGS
tmb_bank.keep_modules = tmb_bank_master
tmb_bank.loop = u_master.*
tmb_bank.macro_libs = $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeregfile_64x64.lib
tmb_bank.blackboxes =

tmb_xlat.keep_modules =
tmb_xlat.macro_libs =
tmb_xlat.blackboxes =

tmb_top.keep_modules =
tmb_top.macro_libs =
tmb_top.blackboxes = tmb_bank tmb_xlat
