#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING_PREFIX = "check_floorplan/"

# TARGETS
UTILIZATION = {"mvc_engine": 52.0, "mvc_top": 46.0}
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.5
ASPECT_TOLERANCE = 0.005
ENGINE_CHANNEL_UM = 40.0
SCAN_CHAINS = 4
SIGNAL_TOP_LAYER = "met4"
ENGINE_COPIES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
PIN_SIDES = {
    "mvc_engine": [("tb_", "south"), ("bus_in_", "west"), ("scan_in", "west"),
                   ("bus_out_", "east"), ("scan_out", "east")],
    "mvc_top": [("tile_", "east"), ("scan_out", "east"), ("bus_in_", "west"),
                ("bus_out_", "east")],
}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
REPEATER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
PLAIN_FLOP = re.compile(r"__e?df\w+_\d+$")


# DATABASE DUMP
# This part runs inside openroad's Python and writes what the checks need.
def dump(db_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {"design": block.getName(), "die": box(block.getDieArea()),
             "core": box(block.getCoreArea()), "cell_area": 0.0, "sram_area": 0.0,
             "macros": [], "pins": {}, "block_pins": {}, "layers": {}, "halo_intrusions": {}}

    # Cells and macros
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            halo = inst.getHalo()
            facts["macros"].append({
                "name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                "box": box(inst.getBBox()), "status": inst.getPlacementStatus(),
                "halo": box(halo) if halo else None})
            if master.getName().startswith("sky130_sram_"):
                facts["sram_area"] += area
        elif not master.getType().startswith(PHYSICAL_TYPES):
            facts["cell_area"] += area
            cells.append(box(inst.getBBox()))

    # Standard cells inside a macro keep-out
    for macro in facts["macros"]:
        left, bottom, right, top = macro["halo"] or [0.0, 0.0, 0.0, 0.0]
        x0, y0, x1, y1 = macro["box"]
        x0, y0, x1, y1 = x0 - left, y0 - bottom, x1 + right, y1 + top
        facts["halo_intrusions"][macro["name"]] = sum(
            1 for c in cells if c[0] < x1 and c[2] > x0 and c[1] < y1 and c[3] > y0)

    # Port pins, and the pins of hardened blocks in their masters
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        shapes = [(b, b.getTechLayer()) for p in bterm.getBPins() for b in p.getBoxes()]
        facts["pins"][bterm.getName()] = [
            {"box": box(b), "layer": layer.getName(), "level": layer.getRoutingLevel()}
            for b, layer in shapes]
    for macro in facts["macros"]:
        master = db.findMaster(macro["master"])
        if macro["master"] in facts["block_pins"] or macro["master"].startswith("sky130_"):
            continue
        facts["block_pins"][macro["master"]] = {
            m.getName(): box(m.getBBox()) for m in master.getMTerms() if m.getName().startswith("bus_")}

    # Layers in use
    layers = {"special_power": set(), "signal": set()}
    for net in block.getNets():
        if net.isSpecial():
            kind = "special_power" if net.getSigType() in ("POWER", "GROUND") else "signal"
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        layers[kind].add(shape.getTechLayer().getRoutingLevel())
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            layers["signal"].add(guide.getLayer().getRoutingLevel())
        # The Python odb has no wire shape iterator, so routed wires are
        # walked path by path.
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            segment = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(segment):
                    if not segment.shape.isVia():
                        layers["signal"].add(segment.shape.getTechLayer().getRoutingLevel())
    names = {layer.getRoutingLevel(): layer.getName() for layer in db.getTech().getLayers()
             if layer.getType() == "ROUTING"}
    facts["layers"] = {kind: sorted(levels) for kind, levels in layers.items()}
    facts["layer_names"] = {str(level): name for level, name in names.items()}

    # Scan chains
    facts["chains"] = trace_chains(block)

    with open(out_path, "w") as handle:
        json.dump(facts, handle)


def trace_chains(block):
    def is_scan_flop(master):
        return master.findMTerm("SCD") is not None

    def output_net(inst, names):
        for name in names:
            iterm = inst.findITerm(name)
            if iterm is not None and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    # Sinks of a scan net, through buffers and inverters
    def sinks(net, depth=0):
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(master) and pin == "SCD":
                found.append(("flop", inst, None))
            elif LOCKUP.search(master.getName()) and pin == "D":
                found.append(("latch", inst, None))
            elif master.isBlock() and pin.startswith("scan_in"):
                found.append(("block", inst, pin))
            elif REPEATER.search(master.getName()) and depth < 64:
                out = output_net(inst, ["X", "Y"])
                if out is not None:
                    found.extend(sinks(out, depth + 1))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", None, bterm.getName()))
        return found

    scan_flops = [i for i in block.getInsts() if is_scan_flop(i.getMaster())]
    chains = []
    for index in range(SCAN_CHAINS):
        chain = {"index": index, "flops": 0, "latches": 0, "blocks": [], "end": None,
                 "last_flop": None, "fault": None}
        start = block.findBTerm(f"scan_in[{index}]")
        net = start.getNet() if start is not None else None
        seen = set()
        while net is not None:
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) > 1:
                names = ", ".join(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in drivers)
                chain["fault"] = f"net {net.getName()} has {len(drivers)} drivers ({names})"
                break
            found = sinks(net)
            if len(found) != 1:
                chain["fault"] = f"net {net.getName()} reaches {len(found)} scan inputs"
                break
            kind, inst, pin = found[0]
            if kind == "port":
                chain["end"] = pin
                break
            if inst.getName() in seen:
                chain["fault"] = f"loop at {inst.getName()}"
                break
            seen.add(inst.getName())
            if kind == "flop":
                chain["flops"] += 1
                chain["last_flop"] = inst.getName()
                net = output_net(inst, ["Q", "Q_N"])
            elif kind == "latch":
                chain["latches"] += 1
                net = output_net(inst, ["Q"])
            else:
                chain["blocks"].append([inst.getName(), pin])
                net = output_net(inst, [pin.replace("scan_in", "scan_out")])
        else:
            chain["fault"] = chain["fault"] or "the chain stops at an unconnected pin"
        chains.append(chain)

    # scan_en must reach every scan flop's enable
    enabled = set()
    enable = block.findBTerm("scan_en")
    pending = [enable.getNet()] if enable is not None and enable.getNet() is not None else []
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCE":
                enabled.add(inst.getName())
            elif iterm.isInputSignal() and REPEATER.search(inst.getMaster().getName()):
                out = output_net(inst, ["X", "Y"])
                if out is not None:
                    pending.append(out)
    on_chains = sum(c["flops"] for c in chains)
    plain_flops = sum(1 for i in block.getInsts() if PLAIN_FLOP.search(i.getMaster().getName()))
    return {"chains": chains, "scan_flops": len(scan_flops), "on_chains": on_chains,
            "plain_flops": plain_flops,
            "without_enable": sum(1 for i in scan_flops if i.getName() not in enabled)}


# CHECKS
class Report:
    def __init__(self, pending_path):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.outcomes = {}
        self.pending = {}
        if pending_path.exists():
            for line in pending_path.read_text().splitlines():
                key, _, reason = line.strip().partition(" ")
                if key.startswith(PENDING_PREFIX):
                    self.pending[key[len(PENDING_PREFIX):]] = reason.strip()

    def item(self, name, ok, detail):
        row = next((key for key in self.pending if fnmatch.fnmatchcase(name, key)), None)
        self.outcomes[name] = ok
        if not ok and row is not None:
            print(f"OPEN  {name}: {detail} (pending: {self.pending[row]})")
            self.open += 1
            return
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    # A pending row under which every judged item passed must go.
    def stale_rows(self):
        for key in self.pending:
            judged = [ok for name, ok in self.outcomes.items() if fnmatch.fnmatchcase(name, key)]
            if judged and all(judged):
                self.item(f"pending/{key}", False, "nothing fails under this row of the open items")


def read_facts(db_path):
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "facts.json"
        command = ["openroad", "-python", "-no_splash", str(Path(__file__).resolve()),
                   "--dump", str(db_path), str(out)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not out.exists():
            raise RuntimeError(f"openroad could not read {db_path}: {result.stderr.strip()[-400:]}")
        return json.loads(out.read_text())


def make_variable(flow_dir, level, name):
    config = flow_dir / level.replace("mvc_", "") / "config.mk"
    command = ["make", "-s", "--no-print-directory", "-f", str(config),
               "--eval", f"print-variable: ; @echo '$({name})'", "print-variable"]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ))
    if result.returncode != 0:
        raise RuntimeError(f"{config}: {result.stderr.strip()}")
    return result.stdout.strip()


def tcl_setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", path.read_text(), re.M)
    return float(match.group(1)) if match else None


def side_of(die, box):
    distances = {"west": box[0] - die[0], "south": box[1] - die[1],
                 "east": die[2] - box[2], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 1.0 else "inside"


def center_y(box):
    return (box[1] + box[3]) / 2


def check_settings(report, level, flow_dir):
    for name, expected in (("MAX_ROUTING_LAYER", SIGNAL_TOP_LAYER), ("MIN_ROUTING_LAYER", "met1")):
        value = make_variable(flow_dir, level, name) or "(unset, met1 by the platform)"
        ok = value == expected or (name == "MIN_ROUTING_LAYER" and value.startswith("(unset"))
        report.item(f"{level}/settings/{name}", ok, f"{value}, plan {expected}")

    sizes = flow_dir / "scripts" / "sizes.tcl"
    short = level.replace("mvc_", "")
    utilization = tcl_setting(sizes, f"{short}_utilization") if sizes.exists() else None
    target = UTILIZATION[level]
    ok = utilization is not None and abs(100 * utilization - target) < 1e-6
    shown = "missing" if utilization is None else f"{100 * utilization:g}%"
    report.item(f"{level}/settings/utilization", ok, f"{shown} in the floorplan sizes, plan {target:g}%")
    place = flow_dir / "scripts" / "place.tcl"
    chains = tcl_setting(place, "chains") if place.exists() else None
    report.item(f"{level}/settings/scan_chains", chains == SCAN_CHAINS,
                f"{'missing' if chains is None else f'{chains:g}'} in the placement script, plan {SCAN_CHAINS}")
    if level == "mvc_top":
        aspect = tcl_setting(sizes, "aspect") if sizes.exists() else None
        report.item(f"{level}/settings/aspect", aspect == ASPECT, f"{aspect}, plan {ASPECT}")


def check_utilization(report, level, facts):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if level == "mvc_engine":
        used = facts["cell_area"]
        free = core_area
    else:
        engines = [m for m in facts["macros"] if m["master"] == "mvc_engine"]
        used = facts["cell_area"] + facts["sram_area"]
        free = core_area - sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in engines)
    value = 100 * used / free
    target = UTILIZATION[level]
    report.item(f"{level}/utilization", abs(value - target) <= UTILIZATION_TOLERANCE,
                f"{value:.1f}% ({used:.0f} over {free:.0f} um2) at the floorplan, "
                f"plan {target:g}% within {UTILIZATION_TOLERANCE:g}")


def check_outline(report, level, facts):
    die = facts["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if level == "mvc_top":
        report.item(f"{level}/outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                    f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f}:1, plan 5:2")
    else:
        report.item(f"{level}/outline", aspect > 1, f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, wide west to east")


def check_pins(report, level, facts):
    die = facts["die"]
    wrong = []
    for name, shapes in sorted(facts["pins"].items()):
        expected = next((side for prefix, side in PIN_SIDES[level] if name.startswith(prefix)), "north")
        sides = {side_of(die, s["box"]) for s in shapes}
        if sides != {expected}:
            wrong.append(f"{name} {'/'.join(sorted(sides)) or 'unplaced'} (plan {expected})")
    report.item(f"{level}/pins/sides", not wrong and facts["pins"],
                f"{len(facts['pins'])} signal pins" + (f", wrong side: {', '.join(wrong[:6])}"
                                                       + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "") if wrong else ""))

    high = [f"{n} on {s['layer']}" for n, shapes in facts["pins"].items() for s in shapes
            if s["level"] > layer_level(facts, SIGNAL_TOP_LAYER)]
    report.item(f"{level}/pins/layers", not high, "all on met4 or below" if not high else ", ".join(high[:6]))

    # Bus bits straight across, bit 0 at the south end
    bits = [f"data[{k}]" for k in range(128)] + [f"side[{k}]" for k in range(16)]
    faults = []
    heights = []
    for bit in bits:
        inner = facts["pins"].get("bus_in_" + bit)
        outer = facts["pins"].get("bus_out_" + bit)
        if not inner or not outer:
            faults.append(f"bus_{bit} missing")
            continue
        y_in, y_out = center_y(inner[0]["box"]), center_y(outer[0]["box"])
        if abs(y_in - y_out) > 0.005:
            faults.append(f"bus_{bit} at {y_in:.2f} west and {y_out:.2f} east")
        heights.append(y_in)
    if heights and any(b <= a for a, b in zip(heights, heights[1:])):
        faults.append("bits do not rise northwards in packet order")
    report.item(f"{level}/pins/bus_offsets", not faults,
                "144 bits at equal heights on both edges, bit 0 south" if not faults else ", ".join(faults[:6]))

    if level == "mvc_top":
        check_bus_heights(report, facts)


def check_bus_heights(report, facts):
    engines = sorted((m for m in facts["macros"] if m["master"] == "mvc_engine"), key=lambda m: m["box"][0])
    offsets = facts["block_pins"].get("mvc_engine", {})
    faults = []
    if not engines or not offsets:
        faults.append("no placed engine with bus pins")
    for engine in engines:
        for name, pin_box in offsets.items():
            port = facts["pins"].get(name)
            if port is None:
                faults.append(f"{name} missing at the top")
                continue
            height = engine["box"][1] + center_y(pin_box)
            if abs(center_y(port[0]["box"]) - height) > 0.005:
                faults.append(f"{name} at {center_y(port[0]['box']):.2f}, {engine['name']} at {height:.2f}")
    report.item("mvc_top/pins/bus_heights", not faults,
                "top bus pins at the engines' pin heights" if not faults else ", ".join(faults[:6]))


def check_macros(report, facts, placed):
    macros = facts["macros"]
    engines = sorted((m for m in macros if m["master"] == "mvc_engine"), key=lambda m: m["box"][0])
    srams = [m for m in macros if m["master"].startswith("sky130_sram_")]
    buffers = [m for m in srams if "tbuf" in m["name"]]
    others = [m for m in srams if "tbuf" not in m["name"]]

    wrong = [f"{m['name']} {m['orient']}" for m in buffers if m["orient"] != "MX"]
    wrong += [f"{m['name']} {m['orient']}" for m in engines + others if m["orient"] != "R0"]
    complete = len(engines) == 4 and len(buffers) == 4 and len(others) == 3
    report.item("mvc_top/macros/orientation", complete and not wrong,
                f"{len(engines)} engines at R0, {len(buffers)} tile buffers MX, {len(others)} north SRAMs R0"
                + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    names = [m["name"] for m in engines]
    gaps = [b["box"][0] - a["box"][2] for a, b in zip(engines, engines[1:])]
    ok = names == ENGINE_COPIES and len({m["box"][1] for m in engines}) == 1 \
        and all(abs(g - ENGINE_CHANNEL_UM) < 0.5 for g in gaps)
    report.item("mvc_top/macros/engine_row", ok,
                f"{' '.join(names)} west to east, channels {', '.join(f'{g:.1f}' for g in gaps)} um")

    missing = [m["name"] for m in srams if not m["halo"] or min(m["halo"]) <= 0]
    report.item("mvc_top/macros/halos", not missing and srams,
                "every SRAM has a keep-out" if not missing else f"no keep-out: {', '.join(missing)}")
    # Before placement, tie cells stand at the pins they feed until the
    # legaliser moves them into the rows.
    if not placed:
        return
    intruders = {n: c for n, c in facts["halo_intrusions"].items() if c}
    report.item("mvc_top/macros/keep_out", not intruders,
                "no standard cell inside a macro or its keep-out" if not intruders
                else ", ".join(f"{n}: {c} cells" for n, c in intruders.items()))


def check_layers(report, level, facts):
    limit = layer_level(facts, SIGNAL_TOP_LAYER)
    names = facts["layer_names"]
    signal = [names[str(v)] for v in facts["layers"]["signal"] if v > limit]
    power = [names[str(v)] for v in facts["layers"]["special_power"]]
    report.item(f"{level}/layers/signal", not signal,
                f"signal wires on {', '.join(names[str(v)] for v in facts['layers']['signal']) or 'no layer yet'}")
    if level == "mvc_engine":
        high = [p for p in power if layer_level(facts, p) > limit]
        report.item(f"{level}/layers/power", power and not high,
                    f"power on {', '.join(power) or 'no layer'}, plan met1 rails and met4 straps")
    else:
        report.item(f"{level}/layers/power", "met5" in power,
                    f"power on {', '.join(power) or 'no layer'}, plan met5 straps")


def layer_level(facts, name):
    return next(int(level) for level, layer in facts["layer_names"].items() if layer == name)


def check_chains(report, level, facts):
    scan = facts["chains"]
    chains = scan["chains"]
    faults = []
    for chain in chains:
        i = chain["index"]
        if chain["fault"]:
            faults.append(f"chain {i}: {chain['fault']}")
            continue
        if chain["end"] != f"scan_out[{i}]":
            faults.append(f"chain {i} ends at {chain['end']}")
        if chain["flops"] == 0 or chain["latches"] == 0:
            faults.append(f"chain {i} has {chain['flops']} flops and {chain['latches']} lockup latches")
        if level == "mvc_top":
            passed = [b[0] for b in chain["blocks"]]
            if passed != ENGINE_COPIES or any(b[1] != f"scan_in[{i}]" for b in chain["blocks"]):
                faults.append(f"chain {i} passes {', '.join(passed) or 'no engine'}")
        if "reset_sync" in (chain["last_flop"] or "") and "stage1" in chain["last_flop"]:
            faults.append(f"chain {i} ends on the synchroniser's first stage")
    lengths = [c["flops"] for c in chains]
    if scan["on_chains"] != scan["scan_flops"]:
        faults.append(f"{scan['scan_flops'] - scan['on_chains']} of {scan['scan_flops']} scan flops on no chain")
    if scan["without_enable"]:
        faults.append(f"{scan['without_enable']} scan flops without scan_en")
    if lengths and min(lengths) > 0 and max(lengths) > 1.05 * min(lengths) + 1:
        faults.append(f"lengths {lengths} differ by more than 5%")
    report.item(f"{level}/scan/chains", not faults,
                f"{len(chains)} chains of {', '.join(map(str, lengths))} flops, "
                f"{scan['plain_flops']} flops outside scan" if not faults else "; ".join(faults[:6]))


# Stages whose database the flow writes, latest first, with their keys
STAGES = ["6_final", "6_route", "5_grt", "5_cts", "4_place", "3_pdn", "2_floorplan"]
KEYS = {"6_final": "final", "6_route": "route", "5_grt": "grt", "5_cts": "cts", "4_place": "place",
        "3_pdn": "pdn", "2_floorplan": "floorplan"}


def latest_database(level_dir):
    return next((level_dir / f"{stage}.odb" for stage in STAGES if (level_dir / f"{stage}.odb").exists()), None)


# The flow keys each stage on the content of its inputs and rebuilds a
# database whose key is newer, so file dates between stages say nothing. A
# database older than its own key is out of date by the flow's rule, and a
# floorplan whose die or core differs from the judged database's belongs to
# another run. Nothing else is known without rerunning the flow.
def check_databases(report, level, floorplan, latest, start, facts):
    faults = []
    for database in dict.fromkeys([floorplan, latest]):
        key = database.with_name(f"{KEYS[database.stem]}.key")
        if key.exists() and key.stat().st_mtime > database.stat().st_mtime:
            faults.append(f"{database.name} is older than its key {key.name}, so the flow would rebuild it")
    for name in ("die", "core"):
        if any(abs(a - b) > 0.001 for a, b in zip(start[name], facts[name])):
            faults.append(f"{floorplan.name} has the {name} {start[name]} and {latest.name} {facts[name]}, "
                          f"so they come from different floorplans")
    keys = [f"{KEYS[d.stem]}.key" for d in dict.fromkeys([floorplan, latest])
            if d.with_name(f"{KEYS[d.stem]}.key").exists()]
    report.item(f"{level}/database", not faults, "; ".join(faults) if faults else
                f"{latest.name} on the floorplan's die and core, "
                + (f"each database newer than its key ({', '.join(keys)})" if keys else "no stage keys beside them"))


def check_level(report, level, build_dir, flow_dir, settings_only, given=None):
    try:
        check_settings(report, level, flow_dir)
    except (OSError, RuntimeError) as error:
        report.item(f"{level}/settings", False, str(error))
    if settings_only:
        return

    # A given database is judged with the floorplan beside it.
    level_dir = given.parent if given else build_dir / level
    floorplan = level_dir / "2_floorplan.odb"
    latest = given or latest_database(level_dir)
    if given and not given.exists():
        report.item(f"{level}/database", False, f"no database {given}")
        return
    if not floorplan.exists() or latest is None:
        report.item(f"{level}/database", False, f"no floorplan database under {level_dir}")
        return
    if latest.stem not in STAGES:
        report.item(f"{level}/database", False,
                    f"{latest.name} is not named after a stage ({', '.join(STAGES)}), so its placement is unknown")
        return
    try:
        start = read_facts(floorplan)
        facts = start if latest == floorplan else read_facts(latest)
    except RuntimeError as error:
        report.item(f"{level}/database", False, str(error))
        return
    print(f"      {level}: {floorplan.name} for utilization and {latest.name} for the rest, in {level_dir}")
    check_databases(report, level, floorplan, latest, start, facts)
    check_utilization(report, level, start)
    check_outline(report, level, facts)
    check_pins(report, level, facts)
    placed = STAGES.index(latest.stem) <= STAGES.index("4_place")
    if level == "mvc_top":
        check_macros(report, facts, placed)
    check_layers(report, level, facts)
    if placed:
        check_chains(report, level, facts)
    else:
        report.item(f"{level}/scan/chains", False, f"{latest.name} is not placed, and chains are stitched in placement")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", metavar="mvc_engine|mvc_top")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow")
    parser.add_argument("--pending", type=Path)
    parser.add_argument("--engine-db", type=Path, help="database to judge instead of the latest stage's")
    parser.add_argument("--top-db", type=Path, help="database to judge instead of the latest stage's")
    parser.add_argument("--settings-only", action="store_true")
    args = parser.parse_args()
    unknown = set(args.levels) - set(UTILIZATION)
    if unknown:
        parser.error(f"unknown level: {', '.join(sorted(unknown))}")

    # The project keeps one list of open items, in either place that signoff reads.
    lists = [ROOT / "signoff" / "pending", ROOT / "tb" / "pending"]
    pending = args.pending or next((path for path in lists if path.exists()), lists[0])
    report = Report(pending)
    for level in args.levels or ["mvc_engine", "mvc_top"]:
        given = args.engine_db if level == "mvc_engine" else args.top_db
        check_level(report, level, args.build, args.flow, args.settings_only, given)
    report.stale_rows()
    print(f"floorplan check: {report.passed} passed, {report.open} open, {report.failed} failed")
    return 1 if report.failed else 0


# openroad's Python takes any SystemExit as a failure, so the dump returns.
if __name__ == "__main__" and sys.argv[1:2] == ["--dump"]:
    dump(sys.argv[2], sys.argv[3])
elif __name__ == "__main__":
    sys.exit(main())
