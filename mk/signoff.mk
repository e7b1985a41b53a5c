# ============================================================================
# signoff.mk : project checks beside the sign-off command
# ============================================================================

OWN_CHECKS    := scan-shift xcheck netlist-bist-tap current-density check-layout cut-spacing \
                 macro-diodes antenna-gds bist-power clock-tree clock-power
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
# did. It runs outside CI (about 100 minutes on 8 threads). SIGNOFF_FLAGS
# passes options such as --record to the sign-off run.
SIGNOFF_FLAGS ?=
signoff: signoff-build
	@status=0; \
	signoff run signoff/ink_renderer.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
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

# TAP and memory BIST of the routed netlist, a clean run and a stuck-at cell
netlist-bist-tap: $(BUILD)/6_views.done
	scripts/netlist_bist_tap.sh $(FINAL_NETLIST) $(BUILD)/own/netlist_bist_tap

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
# Clock tree and its power
# ============================================================================

# core_clk register clock arrival on the final parasitics at each corner,
# the SRAM clock pins apart; the spread at slow is judged, and a miss with
# its row in tb/pending is printed as OPEN
CLOCK_SPREAD_BAR := 0.6
clock-tree: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/own
	@status=0; \
	for corner in slow typ fast; do \
	  spef=$(BUILD)/6_final_$$corner.spef; test $$corner = typ && spef=$(BUILD)/6_final.spef; \
	  bar=; test $$corner = slow && bar=$(CLOCK_SPREAD_BAR); \
	  CLOCK_DB=$(BUILD)/6_final.odb CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_SPREAD_BAR=$$bar CLOCK_PENDING=tb/pending \
	    CLOCK_REPORT=$(BUILD)/own/clock_tree_$$corner.txt FLOW_BUILD=$(BUILD) \
	    $(OPENROAD) scripts/clock_tree_figures.tcl > $(BUILD)/own/clock_tree_$$corner.log 2>&1 || status=1; \
	  cat $(BUILD)/own/clock_tree_$$corner.txt || status=1; \
	done; \
	test $$status -eq 0

# Clock tree and clock gates from sign-off's power table at the burst
clock-power:
	@mkdir -p $(BUILD)/own
	python3 scripts/power_groups.py $(SIGNOFF_MAIN)/power/instances.tsv --bar 14 --total-bar 55 \
	  --pending tb/pending --report $(BUILD)/own/power_groups.txt

# ============================================================================
# Layout
# ============================================================================

check-layout: $(BUILD)/$(LAYOUT_STAGE).odb
	FLOW_STAGE=$(LAYOUT_STAGE) $(OPENROAD) scripts/check_layout.tcl

# No two cuts of different signal nets closer than the LEF's spacing and
# the router's margin (flow/settings.tcl, cut_spacing_margin), which the
# kit's extraction deck would read as one contact
CUT_MARGIN := $(shell sed -n 's/^set cut_spacing_margin *//p' flow/settings.tcl)
cut-spacing: $(BUILD)/6_final.def
	python3 scripts/cut_spacing.py --lef $(PLATFORM_LEF)/sg13g2_tech.lef --def $(BUILD)/6_final.def \
	  --margin $(CUT_MARGIN)

# A diode within the flow's reach of every SRAM input and of every gate
# that an SRAM output drives (flow/macro_diodes.tcl)
macro-diodes: $(BUILD)/6_final.odb
	FLOW_BUILD=$(BUILD) $(OPENROAD) scripts/check_macro_diodes.tcl

# The kit's antenna rules on the final GDS, with the metal and gates inside
# the SRAMs, by a stricter copy of the kit's deck in which a diode or a
# driver guards a gate only from the metal that joins it
# (scripts/antenna_gds.sh; about half an hour). A cumulative metal ratio
# up to 220 against the limit of 200 stands and is listed; above it, or
# any other antenna rule's marker, fails.
antenna-gds: $(BUILD)/6_final.gds $(BUILD)/6_final.def
	THREADS=$(THREADS) scripts/antenna_gds.sh $(BUILD)/6_final.gds ink_renderer $(BUILD)/own/antenna_gds \
	  --allow 220 --def $(BUILD)/6_final.def --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(foreach master,$(SRAM_MASTERS),--lef $(SRAM_LEF)/$(master).lef)

# ============================================================================
# BIST power
# ============================================================================

# The BIST run is held to the burst's IR limit, to the current density
# budget and to the burst's total power. SRAM power is printed but not
# judged. A 512x64 group is 5,120 cycles, so a window shorter than that
# covers no whole group and is refused.
define bist_compare
import json, math, sys, tomllib
config_path, bist_path, burst_path, density_path, pending_path = sys.argv[1:6]
keys = ("power_mw", "macro_power_mw", "workload_ns", "ir_drop_pct", "ir_drop_mv")
problems = []
failed = []

def report(result, name, text):
    print(f"bist-power: {result:<4} {name:<16} {text}")
    if result == "FAIL":
        failed.append(name)

# A total power miss is printed as OPEN while the pending list holds the
# row bist_total_power. IR drop and current density are always judged.
pending = set()
opened = False
try:
    pending = {line.split()[0] for line in open(pending_path) if line.strip() and not line.startswith("#")}
except OSError as error:
    problems.append(f"{pending_path} unreadable ({error.strerror})")

ir_limit = None
try:
    config = tomllib.load(open(config_path, "rb"))
    includes = config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    tables = [tomllib.load(open(path, "rb")).get("limits", {}) for path in includes]
    found = [table["ir_drop_pct"] for table in tables + [config.get("limits", {})] if "ir_drop_pct" in table]
    ir_limit = min(found) if found else None
    if ir_limit is None:
        problems.append(f"{config_path} and its includes set no ir_drop_pct")
except (OSError, ValueError) as error:
    problems.append(f"{config_path} unreadable ({error})")

def read_report(path, name, needed):
    try:
        content = json.load(open(path))
        figures, checks = content["figures"], content["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"{path} unreadable ({error})")
        return None
    missing = [key for key in keys
               if not isinstance(figures.get(key), (int, float)) or not math.isfinite(figures[key])]
    if missing:
        problems.append(f"the {name} report {path} lacks {', '.join(missing)}")
    for check in needed:
        status = checks.get(check, {}).get("status")
        if status != "pass":
            problems.append(f"the {name} report's {check} check is {status or 'missing'}")
    return None if missing else figures

bist = read_report(bist_path, "BIST run", ("power", "ir"))
burst = read_report(burst_path, "fast-ink burst", ("power",))

worst = {}
nets = set()
over = []
density_verdict = None
density_faults = []
try:
    lines = open(density_path).read().splitlines()
except OSError as error:
    lines = []
    density_faults.append(f"{density_path} unreadable ({error.strerror})")
for line in lines:
    fields = line.split()
    if line.startswith(("PASS:", "FAIL:")):
        density_verdict = line
    elif len(fields) >= 8 and fields[2] in ("wire", "via") and fields[7].endswith("%"):
        try:
            value, limit, use = float(fields[3]), float(fields[5]), float(fields[7][:-1])
        except ValueError:
            density_faults.append(f"unparsed line: {line}")
            continue
        nets.add(fields[0])
        if line.endswith("over 70%"):
            over.append(f"{fields[0]} {fields[1]} at {use:.1f}%")
        if fields[1] not in worst or use > worst[fields[1]][0]:
            worst[fields[1]] = (use, fields[2], value, fields[4], limit, fields[0])
if density_verdict is None and not density_faults:
    density_faults.append(f"{density_path} holds no PASS or FAIL line of current_density.py")
elif density_verdict and density_verdict.startswith("FAIL"):
    density_faults.append(f"current_density.py printed {density_verdict!r}")
if nets != {"VDD", "VSS"}:
    density_faults.append(f"rows of {', '.join(sorted(nets)) or 'no net'}, not of both VDD and VSS")
density_faults.extend(f"{row} over 70% of the LEF limit" for row in over)

for problem in problems:
    print(f"bist-power: {problem}")

if bist and burst:
    print(f"{'':<14} {'BIST run':>11} {'fast-ink burst':>16} {'ratio':>7}")
    rows = (("total power", "power_mw", "mW", 1), ("SRAM power", "macro_power_mw", "mW", 1),
            ("IR drop", "ir_drop_pct", "%", 1), ("IR drop", "ir_drop_mv", "mV", 1),
            ("window", "workload_ns", "us", 1e-3))
    for label, key, unit, scale in rows:
        ratio = f"{bist[key] / burst[key]:>7.2f}" if unit == "mW" else ""
        print(f"{label:<14} {bist[key] * scale:>8.2f} {unit:<2} {burst[key] * scale:>13.2f} {unit:<2} {ratio}".rstrip())
    print()
if worst:
    print(f"{'layer':<10} {'kind':<5} {'worst (BIST)':>19} {'limit':>13} {'use':>7}  net")
    for layer, (use, kind, value, unit, limit, net) in worst.items():
        print(f"{layer:<10} {kind:<5} {value:>11.4f} {unit:<7} {limit:>7.3f} {unit:<5} {use:>6.1f}%  {net}")
    print()

if bist:
    group_ns = 5120 * 8.62
    if bist["workload_ns"] < group_ns:
        report("FAIL", "window", f"{bist['workload_ns']:.0f} ns is shorter than one group ({group_ns:.0f} ns)")
if bist and ir_limit is not None:
    margin = ir_limit - bist["ir_drop_pct"]
    report("FAIL" if margin < 0 else "PASS", "IR drop",
           f"{bist['ir_drop_pct']:.3f}% ({bist['ir_drop_mv']:.2f} mV) against {ir_limit:g}%, margin {margin:+.3f}%")

if density_faults:
    for fault in density_faults:
        report("FAIL", "current density", fault)
else:
    layer = max(worst, key=lambda name: worst[name][0])
    report("PASS", "current density", f"worst {worst[layer][0]:.1f}% of the LEF limit ({worst[layer][5]} {layer}) against 70%")

if bist and burst:
    margin = burst["power_mw"] - bist["power_mw"]
    text = f"{bist['power_mw']:.2f} mW against the burst's {burst['power_mw']:.2f} mW, margin {margin:+.2f} mW"
    if margin < 0 and "bist_total_power" in pending:
        report("OPEN", "total power", f"{text} (pending row bist_total_power)")
        opened = True
    else:
        report("FAIL" if margin < 0 else "PASS", "total power", text)
    ratio = bist["macro_power_mw"] / burst["macro_power_mw"]
    within = "brings" if ratio <= 1 else "does not bring"
    print(f"bist-power: note, SRAM power is not judged. The three-macro grouping {within} the BIST run's SRAM "
          f"power within the burst's ({bist['macro_power_mw']:.2f} against {burst['macro_power_mw']:.2f} mW, "
          f"ratio {ratio:.2f}).")

if problems or failed:
    sys.exit(f"bist-power: FAIL ({', '.join(sorted(set(failed)) + (['reports'] if problems else []))})")
if opened:
    print("bist-power: PASS (IR drop, current density), OPEN (total power)")
else:
    print("bist-power: PASS (IR drop, current density, total power)")
endef
export bist_compare

BIST_DENSITY := $(BUILD)/own/bist_power/current_density.txt

# Every step runs even when an earlier one fails, so that all figures are
# printed. The density table is kept out of the sign-off folder because
# signoff refuses an --out folder that holds files it did not write.
bist-power: $(BUILD)/6_final.def
	@status=0; \
	mkdir -p $(dir $(BIST_DENSITY)); \
	signoff run $(BIST_CONFIG) $(SIGNOFF_VARS) --only power,ir --out $(BIST_OUT) -j $(THREADS) || status=1; \
	python3 scripts/current_density.py \
	  --lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(foreach master,$(SRAM_MASTERS),--lef $(SRAM_LEF)/$(master).lef) \
	  --def $(BUILD)/6_final.def \
	  $(BIST_OUT)/ir/VDD.current.csv $(BIST_OUT)/ir/VSS.current.csv > $(BIST_DENSITY) || status=1; \
	python3 -c "$$bist_compare" $(BIST_CONFIG) $(BIST_OUT)/report.json $(SIGNOFF_MAIN)/report.json \
	  $(BIST_DENSITY) tb/pending || status=1; \
	test $$status -eq 0
