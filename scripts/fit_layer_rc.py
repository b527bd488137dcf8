import argparse
import math
import os
import sys

import numpy


SCENES = {"slow": "maximum", "fast": "minimum"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]

# A layer or via with less than this share of the length or of the vias keeps the RC file's
# value, since a few nets cannot fix its coefficient.
MINIMUM_SHARE = 0.01
MINIMUM_NETS = 100
MINIMUM_CLOCK_NETS = 10


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


def plain_name(name):
    return name.replace("\\", "")


# NET TABLE
def read_table(path):
    header = {"layer": {}, "via": {}, "spef": {}}
    rows = []
    names = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                words = line[2:].split()
                try:
                    if words[0] == "layer" and len(words) == 5:
                        header["layer"][(words[1], words[2])] = (float(words[3]), float(words[4]))
                    elif words[0] == "via" and len(words) == 4:
                        header["via"][(words[1], words[2])] = float(words[3])
                    elif words[0] == "spef" and len(words) == 4:
                        header["spef"][words[1]] = (words[2], words[3])
                    elif words[0] == "database" and len(words) == 4 and words[2] == "md5":
                        header["database"] = words[1]
                        header["database_md5"] = words[3]
                    elif words[0] in ("rc_file", "capacitance_unit", "resistance_unit") and len(words) == 2:
                        header[words[0]] = words[1]
                    else:
                        raise ValueError
                except ValueError:
                    fail(f"{path} line {number} is not understood: {line}")
                continue
            fields = line.split("\t")
            if names is None:
                names = fields
                continue
            if len(fields) != len(names):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(names)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} holds a field that is not a number: {line}")
            row = dict(zip(names[2:], values))
            row["name"] = fields[0]
            row["type"] = fields[1]
            rows.append(row)
    for key in ("database", "rc_file", "capacitance_unit", "resistance_unit"):
        if key not in header:
            fail(f"{path} has no '{key}' line in its header")
    if sorted(header["spef"]) != sorted(SCENES):
        fail(f"{path} does not name a SPEF for each of {' '.join(SCENES)}")
    if names is None or not rows:
        fail(f"{path} holds no nets")
    return header, rows


# SPEF TOTALS
# A net's total capacitance is the one on its D_NET line, coupling included, and its resistance
# is the sum of its RES section.
def read_spef(path):
    units = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
    scale = {}
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[2].upper() not in units:
                    fail(f"{path} line {number}: unit not understood: {line.strip()}")
                scale[keyword[1]] = float(words[1]) * units[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif section == "names" and len(words) == 2 and keyword[1:].isdigit():
                names[keyword] = words[1]
            elif keyword == "*D_NET":
                if len(words) != 3:
                    fail(f"{path} line {number}: D_NET line not understood: {line.strip()}")
                net = plain_name(names.get(words[1], words[1]))
                totals[net] = [float(words[2]), 0.0]
                section = None
            elif keyword == "*RES":
                section = "resistors"
            elif keyword in ("*CONN", "*CAP"):
                section = None
            elif keyword == "*END":
                net = None
                section = None
            elif section == "resistors":
                if net is None or len(words) != 4:
                    fail(f"{path} line {number}: resistor not understood: {line.strip()}")
                totals[net][1] += float(words[3])
    if sorted(scale) != ["C", "R"]:
        fail(f"{path} gives no C_UNIT or R_UNIT")
    if not totals:
        fail(f"{path} holds no D_NET")
    return {net: (cap * scale["C"] / 1e-15, res * scale["R"]) for net, (cap, res) in totals.items()}


# NON-NEGATIVE LEAST SQUARES
# Lawson and Hanson's active-set method, for the handful of columns that a fit has.
def nnls(matrix, target):
    count = matrix.shape[1]
    solution = numpy.zeros(count)
    passive = numpy.zeros(count, dtype=bool)
    tolerance = 1e-12 * max(1.0, numpy.abs(matrix).max()) * max(1.0, numpy.abs(target).max()) * len(target)
    for _ in range(30 * count):
        gradient = matrix.T @ (target - matrix @ solution)
        candidates = numpy.where(~passive & (gradient > tolerance))[0]
        if candidates.size == 0:
            return solution
        passive[candidates[numpy.argmax(gradient[candidates])]] = True
        while True:
            trial = numpy.zeros(count)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocking = passive & (trial <= 0)
            steps = solution[blocking] / (solution[blocking] - trial[blocking])
            solution = solution + steps.min() * (trial - solution)
            solution[numpy.where(blocking)[0][numpy.argmin(steps)]] = 0.0
            passive &= solution > 1e-15 * (1.0 + numpy.abs(solution).max())
            solution[~passive] = 0.0
    fail("the non-negative fit did not converge")


def fit(rows, columns, target):
    matrix = numpy.array([[row[column] for column in columns] for row in rows])
    values = numpy.array([target(row) for row in rows])
    coefficients = nnls(matrix, values)
    residual = values - matrix @ coefficients
    spread = ((values - values.mean()) ** 2).sum()
    positive = values > 0
    quality = {
        "nets": len(rows),
        "r2": 1.0 - (residual ** 2).sum() / spread if spread > 0 else math.nan,
        "rms": math.sqrt((residual ** 2).mean()),
        "median": 100 * float(numpy.median(numpy.abs(residual[positive]) / values[positive])),
        "ratio": (matrix @ coefficients).sum() / values.sum(),
    }
    return dict(zip(columns, coefficients)), quality


def columns_with_data(rows, columns):
    totals = {column: sum(row[column] for row in rows) for column in columns}
    whole = sum(totals.values())
    if whole <= 0:
        fail(f"no length or count in any of {' '.join(columns)}")
    return [column for column in columns if totals[column] >= MINIMUM_SHARE * whole], totals


def display(path):
    flow_home = os.environ.get("FLOW_HOME", "").rstrip("/")
    pdk_root = os.environ.get("PDK_ROOT", "").rstrip("/")
    for name, value in (("$FLOW_HOME", flow_home), ("$PDK_ROOT", pdk_root)):
        if value and path.startswith(value + "/"):
            return name + path[len(value):]
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    header, rows = read_table(arguments.nets)
    farad = float(header["capacitance_unit"])
    ohm = float(header["resistance_unit"])
    routing = [layer for scene, layer in header["layer"] if scene == "slow"]
    vias = [via for scene, via in header["via"] if scene == "slow"]
    for scene in SCENES:
        if [layer for key, layer in header["layer"] if key == scene] != routing \
                or [via for key, via in header["via"] if key == scene] != vias:
            fail(f"{arguments.nets} does not give the same layers and vias for the {scene} corner")
    for name in routing + vias:
        for source in ("global", "routed"):
            if f"{source}:{name}" not in rows[0]:
                fail(f"{arguments.nets} has no {source}:{name} column")

    # COLUMNS TO FIT
    # Capacitance is fitted against the global route's lengths, which the estimate uses, and
    # resistance against the routed lengths and via counts, which fix the extracted resistance.
    global_layers = [f"global:{layer}" for layer in routing]
    routed_layers = [f"routed:{layer}" for layer in routing]
    routed_vias = [f"routed:{via}" for via in vias]
    capacitance_columns, global_totals = columns_with_data(rows, global_layers)
    resistance_columns, routed_totals = columns_with_data(rows, routed_layers)
    via_columns, via_totals = columns_with_data(rows, routed_vias)
    for layer in SIGNAL_LAYERS:
        if f"global:{layer}" not in capacitance_columns or f"routed:{layer}" not in resistance_columns:
            fail(f"{layer} has less than {MINIMUM_SHARE:.0%} of the global or the routed length")
    with_route = [row for row in rows if sum(row[column] for column in global_layers) > 0]
    if len(with_route) < MINIMUM_NETS:
        fail(f"only {len(with_route)} nets have a global route, fewer than {MINIMUM_NETS}")
    for kind, minimum in (("signal", MINIMUM_NETS), ("clock", MINIMUM_CLOCK_NETS)):
        count = sum(1 for row in rows if row["type"] == kind and row["steiner"] > 0)
        if count < minimum:
            fail(f"only {count} {kind} nets have a Steiner length, fewer than {minimum}")

    # FITS BY CORNER
    results = {}
    for scene in SCENES:
        spef, rules = header["spef"][scene]
        extracted = read_spef(spef)
        missing = [row["name"] for row in rows if plain_name(row["name"]) not in extracted]
        if missing:
            fail(f"{len(missing)} routed nets are missing from {spef}, the first {missing[:5]}")
        for row in rows:
            row["capacitance"], row["resistance"] = extracted[plain_name(row["name"])]
        capacitance, capacitance_quality = fit(with_route, capacitance_columns, lambda row: row["capacitance"])
        resistance, resistance_quality = fit(rows, resistance_columns + via_columns, lambda row: row["resistance"])
        wire = {}
        for kind in ("signal", "clock"):
            group = [row for row in rows if row["type"] == kind and row["steiner"] > 0]
            wire_resistance, resistance_check = fit(group, ["steiner"], lambda row: row["resistance"])
            wire_capacitance, capacitance_check = fit(group, ["steiner"], lambda row: row["capacitance"])
            wire[kind] = {"resistance": wire_resistance["steiner"], "capacitance": wire_capacitance["steiner"],
                          "quality": (capacitance_check, resistance_check)}
        values = list(capacitance.values()) + list(resistance.values())
        values += [wire[kind][quantity] for kind in wire for quantity in ("resistance", "capacitance")]
        if not all(math.isfinite(value) and value > 0 for value in values):
            zero = [column for column, value in {**capacitance, **resistance}.items() if not value > 0]
            fail(f"{scene} corner: a fitted value came out zero or not finite ({' '.join(zero) or 'wire'})")
        results[scene] = {"rules": rules, "spef": spef, "capacitance": capacitance, "resistance": resistance,
                          "wire": wire, "quality": (capacitance_quality, resistance_quality)}

    # OUTPUT
    # The slow corner's values also go to the database's layers, so they are written without a
    # corner, and the fast corner's follow with one.
    def capacitance_ui(femtofarad_per_um):
        return femtofarad_per_um * 1e-15 / farad

    def resistance_ui(ohm_value):
        return ohm_value / ohm

    lines = [
        f"# Generated by scripts/fit_layer_rc.tcl and scripts/fit_layer_rc.py from {header['database']}",
        f"# (md5 {header['database_md5']}) and its OpenRCX extraction with the kit's rules,",
        f"# {display(results['slow']['rules'])} and {display(results['fast']['rules'])}.",
        "# Regenerate it with make layer-rc, and do not edit it.",
    ]
    kept = [layer for layer in routing if f"global:{layer}" not in capacitance_columns]
    kept += [via for via in vias if f"routed:{via}" not in via_columns]
    if kept:
        lines += [f"# {' '.join(kept)} carry too little of the routing to be fitted and keep the values of",
                  f"# {display(header['rc_file'])}."]
    for scene, extreme in SCENES.items():
        indent, corner = ("", "") if scene == "slow" else ("  ", f"-corner {scene} ")
        result = results[scene]
        lines += ["", f"# {scene.upper()} CORNER, {extreme.upper()} RC"]
        if scene != "slow":
            lines += [f"# A session without a {scene} corner, such as a timing model of one corner, keeps the values above.",
                      f"if {{[sta::find_scene {scene}] ne \"NULL\"}} {{"]
        for layer in routing:
            kept_resistance, kept_capacitance = header["layer"][(scene, layer)]
            resistance = result["resistance"].get(f"routed:{layer}")
            capacitance = result["capacitance"].get(f"global:{layer}")
            resistance = kept_resistance if resistance is None else resistance_ui(resistance)
            capacitance = kept_capacitance if capacitance is None else capacitance_ui(capacitance)
            lines.append(f"{indent}set_layer_rc {corner}-layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
        for via in vias:
            resistance = result["resistance"].get(f"routed:{via}")
            resistance = header["via"][(scene, via)] if resistance is None else resistance_ui(resistance)
            lines.append(f"{indent}set_layer_rc {corner}-via {via} -resistance {resistance:.5e}")
        for kind in ("signal", "clock"):
            resistance = result["wire"][kind]["resistance"]
            capacitance = result["wire"][kind]["capacitance"]
            lines.append(f"{indent}set_wire_rc {corner}-{kind} -resistance {resistance_ui(resistance):.5e} "
                         f"-capacitance {capacitance_ui(capacitance):.5e}")
        if scene != "slow":
            lines.append("}")
    with open(arguments.out + ".partial", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".partial", arguments.out)

    # REPORT
    report = [
        f"database  {header['database']}",
        f"rc file   {header['rc_file']}",
        f"nets      {len(rows)} routed signal and clock nets, {len(with_route)} with a global route",
        "",
        f"{'corner':<6} {'fit':<26} {'nets':>7} {'R2':>8} {'rms residual':>16} {'median error':>12} {'sum ratio':>9}",
    ]

    def quality_line(scene, name, quality, unit):
        return (f"{scene:<6} {name:<26} {quality['nets']:7d} {quality['r2']:8.4f} {quality['rms']:12.3f} {unit:<3} "
                f"{quality['median']:11.1f}% {quality['ratio']:9.4f}")

    for scene in SCENES:
        result = results[scene]
        report.append(quality_line(scene, "layer capacitance", result["quality"][0], "fF"))
        report.append(quality_line(scene, "layer and via resistance", result["quality"][1], "ohm"))
        for kind in ("signal", "clock"):
            report.append(quality_line(scene, f"{kind} wire capacitance", result["wire"][kind]["quality"][0], "fF"))
            report.append(quality_line(scene, f"{kind} wire resistance", result["wire"][kind]["quality"][1], "ohm"))
    report += ["", f"{'layer':<7} {'global um':>12} {'routed um':>12}"
               + "".join(f" {scene + ' fF/um':>12} {scene + ' ohm/um':>12}" for scene in SCENES)
               + f" {'was fF/um':>10} {'was ohm/um':>10}"]
    for layer in routing:
        line = f"{layer:<7} {global_totals[f'global:{layer}']:12.1f} {routed_totals[f'routed:{layer}']:12.1f}"
        for scene in SCENES:
            capacitance = results[scene]["capacitance"].get(f"global:{layer}")
            resistance = results[scene]["resistance"].get(f"routed:{layer}")
            line += f" {capacitance:12.4f}" if capacitance is not None else f" {'kept':>12}"
            line += f" {resistance:12.4f}" if resistance is not None else f" {'kept':>12}"
        was_resistance, was_capacitance = header["layer"][("slow", layer)]
        report.append(line + f" {was_capacitance * farad / 1e-15:10.4f} {was_resistance * ohm:10.4f}")
    report += ["", f"{'via':<7} {'routed vias':>12}" + "".join(f" {scene + ' ohm':>12}" for scene in SCENES)
               + f" {'was ohm':>10}"]
    for via in vias:
        line = f"{via:<7} {via_totals[f'routed:{via}']:12.0f}"
        for scene in SCENES:
            resistance = results[scene]["resistance"].get(f"routed:{via}")
            line += f" {resistance:12.3f}" if resistance is not None else f" {'kept':>12}"
        report.append(line + f" {header['via'][('slow', via)] * ohm:10.3f}")
    report += ["", f"{'wire':<7}" + "".join(f" {scene + ' fF/um':>12} {scene + ' ohm/um':>12}" for scene in SCENES)]
    for kind in ("signal", "clock"):
        line = f"{kind:<7}"
        for scene in SCENES:
            wire = results[scene]["wire"][kind]
            line += f" {wire['capacitance']:12.4f} {wire['resistance']:12.4f}"
        report.append(line)
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
