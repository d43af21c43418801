# ============================================================================
# eco2_handoff.mk : GDS layers that ECO2 changed
# ============================================================================

# ----------------------------------------------------------------------------
# Changed layers
# ----------------------------------------------------------------------------
# Release 1.3's top against the top after ECO2, layer by layer, named by the
# kit's KLayout technology. A metal-only change must leave every base layer
# as it was, so any other changed layer fails the target after the table is
# written. The router redraws some M1 pin access inside shapes that are
# already there, so only the XOR of the flattened layers tells whether a
# mask changed (about four minutes on four threads). The comparison reads
# the GDS files that exist and builds neither.
GDS_PYTHON          ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH        := $(PLATFORM_DIR)/KLayout/asap7.lyt
ECO2_CHANGED_LAYERS := $(BUILD)/dpd_ident_140gbd_eco2/reports/changed_layers.txt

gds_layers = $(GDS_PYTHON) scripts/gds_layers.py --tech $(KLAYOUT_TECH) --metal-only

.PHONY: eco2-layers
eco2-layers:
	$(gds_layers) --xor-area --threads 4 --out $(ECO2_CHANGED_LAYERS) \
	  $(BUILD)/dpd_ident_140gbd/flow/5_final.gds $(BUILD)/dpd_ident_140gbd_eco2/flow/5_final.gds

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Small layouts of the same cells against one reference: one with an M3
# wire moved, which keeps the shape count, one with an inverter placed
# elsewhere, one with a fin shape of the inverter cell changed, and one with
# an M1 patch in the top over the inverter's own M1. Exactly M3 must be
# reported for the first, the inverter's layers for the second, and the
# third must fail as a base-layer change. The patch changes M1 by its shapes
# alone, and with the XOR no layer. A missing file must fail and leave no table, and the
# hand-off must refuse a table that failed.
GDS_LAYERS_SELFTEST := $(BUILD)/selftest/gds_layers

define gds_layers_test_cases
import sys
import klayout.db as db

folder = sys.argv[1]
for name in ("before", "wire", "placed", "fin", "redrawn"):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("carry_bit")
    inverter = layout.create_cell("inverter")
    inverter.shapes(layout.layer(2, 0)).insert(db.Box(0, 0, 864, 96 if name != "fin" else 120))
    inverter.shapes(layout.layer(19, 0)).insert(db.Box(0, 200, 864, 272))
    for index in range(2):
        shift = 4000 if name == "placed" and index == 1 else 0
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(index * 2000 + shift, 0)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 1000, 8000, 1072))
    if name == "redrawn":
        top.shapes(layout.layer(19, 0)).insert(db.Box(0, 200, 400, 272))
    top.shapes(layout.layer(30, 0)).insert(db.Box(400, 0, 472, 4000 if name != "wire" else 4400))
    layout.write(f"{folder}/{name}.gds")
endef
export gds_layers_test_cases

gds_layers_case = $(gds_layers) $(2) --out $(GDS_LAYERS_SELFTEST)/$(1).txt $(GDS_LAYERS_SELFTEST)/before.gds \
                  $(GDS_LAYERS_SELFTEST)/$(1).gds 2> $(GDS_LAYERS_SELFTEST)/$(1).log

.PHONY: gds-layers-selftest
gds-layers-selftest:
	@rm -rf $(GDS_LAYERS_SELFTEST)
	@mkdir -p $(GDS_LAYERS_SELFTEST)
	$(GDS_PYTHON) -c "$$gds_layers_test_cases" $(GDS_LAYERS_SELFTEST)

	$(call gds_layers_case,wire)
	grep -Fx 'Changed layers: 30/0 M3 drawing' $(GDS_LAYERS_SELFTEST)/wire.txt
	grep -E '^  30/0 +M3 drawing +metal +1 +1 +- +changed +carry_bit$$' $(GDS_LAYERS_SELFTEST)/wire.txt
	grep -Fx 'PASS: 1 of 4 layers changed, each a metal or via layer' $(GDS_LAYERS_SELFTEST)/wire.txt
	! $(call gds_layers_case,placed)
	grep -Fx 'Changed layers: 2/0 fin drawing, 19/0 M1 drawing' $(GDS_LAYERS_SELFTEST)/placed.txt
	! $(call gds_layers_case,fin)
	grep -Fx 'Changed layers: 2/0 fin drawing' $(GDS_LAYERS_SELFTEST)/fin.txt
	grep -E '^  2/0 +fin drawing +base +2 +2 +- +changed +inverter$$' $(GDS_LAYERS_SELFTEST)/fin.txt
	grep -F 'FAIL: layers other than metal and via changed: 2/0 fin drawing' $(GDS_LAYERS_SELFTEST)/fin.txt
	$(call gds_layers_case,redrawn)
	grep -Fx 'Changed layers: 19/0 M1 drawing' $(GDS_LAYERS_SELFTEST)/redrawn.txt
	$(call gds_layers_case,redrawn,--xor-area)
	grep -E '^  19/0 +M1 drawing +metal +2 +3 +0\.0000 +unchanged +carry_bit$$' $(GDS_LAYERS_SELFTEST)/redrawn.txt
	grep -Fx 'Changed layers: none' $(GDS_LAYERS_SELFTEST)/redrawn.txt
	$(call gds_layers_case,wire,--xor-area)
	grep -E '^  30/0 +M3 drawing +metal +1 +1 +0\.0018 +changed +carry_bit$$' $(GDS_LAYERS_SELFTEST)/wire.txt

	cp $(GDS_LAYERS_SELFTEST)/wire.txt $(GDS_LAYERS_SELFTEST)/missing.txt
	! $(call gds_layers_case,missing)
	grep -F 'missing.gds does not exist' $(GDS_LAYERS_SELFTEST)/missing.log
	test ! -e $(GDS_LAYERS_SELFTEST)/missing.txt

	python3 scripts/handoff.py --block carry_bit --out $(GDS_LAYERS_SELFTEST)/handoff \
	  --item layers:changed_layers.txt=$(GDS_LAYERS_SELFTEST)/wire.txt
	! python3 scripts/handoff.py --block carry_bit --out $(GDS_LAYERS_SELFTEST)/refused \
	  --item layers:changed_layers.txt=$(GDS_LAYERS_SELFTEST)/fin.txt 2> $(GDS_LAYERS_SELFTEST)/refused.log
	grep -F "fin.txt is no layers view of carry_bit (no match for '^PASS: ')" $(GDS_LAYERS_SELFTEST)/refused.log
	@echo "GDS layers self-test: each change was found on its own layers and every bad input failed"
