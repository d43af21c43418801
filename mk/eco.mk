# ============================================================================
# eco.mk : patched copies of the released design for each ECO
# ============================================================================

# ----------------------------------------------------------------------------
# ECO1 source copy
# ----------------------------------------------------------------------------
# The released RTL, benches, model and test cases are copied under
# build/eco1/src and the patches of eco/eco1 are applied there in name order.
# The copy's design descriptions name the copied files, so that sign-off and
# synthesis of the ECO read the patched sources while the released ones stay
# as they are.
ECO1          := $(BUILD)/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_PATCHES  := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES  := $(shell git ls-files rtl tb model tests/cases/top designs 2>/dev/null) design.json
ECO1_DESIGN   := $(ECO1_SRC)/design.json

define eco_relocate
import json, sys
prefix = sys.argv[2]
path = sys.argv[1]
design = json.load(open(path))
moved = lambda name: prefix + name if name.startswith(("rtl/", "tb/", "model/", "tests/")) else name
design["files"] = [moved(name) for name in design["files"]]
bench = design.get("bench", {})
bench["files"] = [moved(name) for name in bench.get("files", [])]
bench["data"] = [moved(name) for name in bench.get("data", [])]
if "model" in design:
    design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export eco_relocate

$(ECO1_DESIGN): $(ECO1_SOURCES) $(ECO1_PATCHES) mk/eco.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 -c "$$eco_relocate" $@ $(ECO1_SRC)/
	python3 -c "$$eco_relocate" $(ECO1_SRC)/designs/dpd_lane.json $(ECO1_SRC)/

.PHONY: eco1-source
eco1-source: $(ECO1_DESIGN)
