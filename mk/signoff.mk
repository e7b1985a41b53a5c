# ============================================================================
# signoff.mk : project checks beside the sign-off command
# ============================================================================

OWN_CHECKS    := scan-shift xcheck current-density check-layout bist-power
LAYOUT_STAGE  ?= 6_final
SIGNOFF_MAIN  := build/signoff/ink_renderer
SIGNOFF_VARS  := -D final=$(BUILD)
FINAL_NETLIST := $(BUILD)/views/ink_renderer.v
BIST_CONFIG   := signoff/ink_renderer_bist.toml
BIST_OUT      := build/signoff/bist_power
PLATFORM_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_MASTERS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: signoff own-checks $(OWN_CHECKS)

# ============================================================================
# The whole sign-off
# ============================================================================

# From a clean checkout: the flow to the GDS, its report and views, the
# whole sign-off run in every mode, and the project's own checks. The own
# checks run even when the sign-off fails, and the target fails if either
# did. It runs outside CI (about 100 minutes on 8 threads).
signoff: signoff-build
	@status=0; \
	signoff run signoff/ink_renderer.toml $(SIGNOFF_VARS) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	test $$status -eq 0

# Every check runs even when an earlier one fails
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# ============================================================================
# Scan shift and four-state reset simulations of the final netlist
# ============================================================================

# Every chain of the routed netlist shifts 0 and 1 through every flop (L5)
scan-shift: $(BUILD)/6_views.done
	THREADS=$(THREADS) scripts/scan_shift.sh $(FINAL_NETLIST) $(BUILD)/scan_chains.list $(BUILD)/own/scan_shift

# No control output is unknown after reset (Icarus, four-state)
xcheck: $(BUILD)/6_views.done
	scripts/xcheck.sh $(FINAL_NETLIST) $(BUILD)/own/xcheck

# ============================================================================
# Current density
# ============================================================================

# The solver's tables give each segment's end points and current. Widths
# and cut counts come from the DEF written with the final database.
current-density: $(BUILD)/6_final.def
	python3 scripts/current_density.py \
	  --lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(foreach master,$(SRAM_MASTERS),--lef $(SRAM_LEF)/$(master).lef) \
	  --def $(BUILD)/6_final.def \
	  $(SIGNOFF_MAIN)/ir/VDD.current.csv $(SIGNOFF_MAIN)/ir/VSS.current.csv

# ============================================================================
# Layout
# ============================================================================

check-layout: $(BUILD)/$(LAYOUT_STAGE).odb
	FLOW_STAGE=$(LAYOUT_STAGE) $(OPENROAD) scripts/check_layout.tcl

# ============================================================================
# BIST power
# ============================================================================

# B5 compares SRAM (macro) power: the BIST window must not draw more than
# the fast-ink burst. Total power is printed beside it. A 512x64 group is
# 5,120 cycles, so a window shorter than that covers no whole group.
define bist_compare
import json, sys
names = ("BIST run", "fast-ink burst")
figures = []
for path in sys.argv[1:3]:
    try:
        figures.append(json.load(open(path))["figures"])
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"bist-power: {path} unreadable ({error})")
for name, table in zip(names, figures):
    missing = [key for key in ("power_mw", "macro_power_mw", "workload_ns") if key not in table]
    if missing:
        sys.exit(f"bist-power: the {name} report lacks {', '.join(missing)}")
bist, burst = figures
group_ns = 5120 * 8.62
print(f"{'':<16} {names[0]:>12} {names[1]:>16} {'ratio':>7}")
for label, key in (("SRAM power", "macro_power_mw"), ("total power", "power_mw")):
    print(f"{label:<16} {bist[key]:>9.2f} mW {burst[key]:>13.2f} mW {bist[key] / burst[key]:>7.2f}")
print(f"{'window':<16} {bist['workload_ns'] / 1e3:>9.1f} us {burst['workload_ns'] / 1e3:>13.1f} us")
if bist["workload_ns"] < group_ns:
    sys.exit(f"bist-power: the BIST window of {bist['workload_ns']:.0f} ns is shorter than one group ({group_ns:.0f} ns)")
if bist["macro_power_mw"] > burst["macro_power_mw"]:
    sys.exit("bist-power: FAIL, the BIST run draws more SRAM power than the fast-ink burst")
print("bist-power: PASS, the BIST run draws no more SRAM power than the fast-ink burst")
endef
export bist_compare

bist-power:
	signoff run $(BIST_CONFIG) $(SIGNOFF_VARS) --only power --out $(BIST_OUT) -j $(THREADS)
	python3 -c "$$bist_compare" $(BIST_OUT)/report.json $(SIGNOFF_MAIN)/report.json
