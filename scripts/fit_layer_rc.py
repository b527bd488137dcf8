import argparse
import math
import os
import sys

import numpy


SCENES = {"slow": "maximum", "fast": "minimum"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]

# The global-route estimate counts two mcon at each pin, one in the route and one in the pin's
# stub, where the routed database has one, so mcon is fitted. Every other via keeps the
# resistance that the extraction used.
FITTED_VIAS = ["mcon"]

# A layer or via with less than this share of the estimated length or of the vias keeps the RC
# file's value, since a few nets cannot fix its coefficient.
MINIMUM_SHARE = 0.01
MINIMUM_NETS = 100
MINIMUM_CLOCK_NETS = 10
MINIMUM_MATCHED = 0.9

# Per-layer quality is read on the nets that lay at least this share of their estimated length
# on the layer.
DOMINANT_SHARE = 0.75


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


def plain_name(name):
    return name.replace("\\", "")


# NET TABLE
def read_table(path):
    header = {"layer": {}, "via": {}, "spef": {}, "cuts": {}, "probes": []}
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
                    elif words[0] == "cuts" and len(words) >= 4 and len(words) % 2 == 0:
                        header["cuts"][words[1]] = {words[i]: float(words[i + 1]) for i in range(2, len(words), 2)}
                    elif words[0] == "probe" and len(words) == 4:
                        header["probes"].append((words[1], words[2], None if words[3] == "-" else words[3]))
                    elif words[0] in ("database", "routed") and len(words) == 4 and words[2] == "md5":
                        header[words[0]] = words[1]
                        header[words[0] + "_md5"] = words[3]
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
                if names != ["name", "type", "steiner"]:
                    fail(f"{path} line {number} does not name the columns name, type and steiner")
                continue
            if len(fields) != len(names):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(names)}")
            try:
                steiner = float(fields[2])
            except ValueError:
                fail(f"{path} line {number} gives a Steiner length that is not a number: {line}")
            rows.append({"name": plain_name(fields[0]), "type": fields[1], "steiner": steiner})
    for key in ("database", "routed", "rc_file", "capacitance_unit", "resistance_unit"):
        if key not in header:
            fail(f"{path} has no '{key}' line in its header")
    for key in ("spef", "cuts"):
        if sorted(header[key]) != sorted(SCENES):
            fail(f"{path} does not give a {key} line for each of {' '.join(SCENES)}")
    if not header["probes"]:
        fail(f"{path} names no global-route probe")
    if not rows:
        fail(f"{path} holds no nets")
    return header, rows


# SPEF TOTALS
# A net's total capacitance is the one on its D_NET line, coupling included, and its resistance
# is the sum of its RES section. A pin that no resistor reaches is left off the net's wiring.
def read_spef(path):
    units = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
    scale = {}
    names = {}
    totals = {}
    net = None
    section = None
    pins = set()
    reached = set()

    def close():
        if net is not None:
            totals[net][2] = len(pins)
            totals[net][3] = len(pins) > 1 and not pins <= reached

    if not os.path.exists(path):
        fail(f"{path} does not exist")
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
                close()
                net = plain_name(names.get(words[1], words[1]))
                totals[net] = [float(words[2]), 0.0, 0, False]
                pins = set()
                reached = set()
                section = None
            elif keyword == "*CONN":
                section = "pins"
            elif keyword == "*RES":
                section = "resistors"
            elif keyword == "*CAP":
                section = None
            elif keyword == "*END":
                close()
                net = None
                section = None
            elif section == "pins" and keyword in ("*I", "*P"):
                pins.add(words[1])
            elif section == "resistors":
                if net is None or len(words) != 4:
                    fail(f"{path} line {number}: resistor not understood: {line.strip()}")
                totals[net][1] += float(words[3])
                reached.update(words[1:3])
    if sorted(scale) != ["C", "R"]:
        fail(f"{path} gives no C_UNIT or R_UNIT")
    if not totals:
        fail(f"{path} holds no D_NET")
    return {net: (cap * scale["C"] / 1e-15, res * scale["R"], count, dangling)
            for net, (cap, res, count, dangling) in totals.items()}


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


# Each net is weighted by the inverse of its estimated length. The residuals then sum to zero
# over the nets, so the estimate's total matches the extraction's and short nets, which make up
# most paths, count as much as long ones. Unweighted, long nets set the values, and short nets
# came out 11% over in total capacitance.
def weighted_fit(matrix, target, length):
    scale = 1.0 / numpy.sqrt(numpy.maximum(length, 1.0))
    return nnls(matrix * scale[:, None], target * scale)


def quality(estimate, extracted):
    positive = extracted > 0
    spread = ((extracted - extracted.mean()) ** 2).sum()
    relative = numpy.abs(estimate[positive] - extracted[positive]) / extracted[positive]
    return {
        "nets": len(extracted),
        "r2": 1.0 - ((estimate - extracted) ** 2).sum() / spread if spread > 0 else math.nan,
        "mean": 100 * float(relative.mean()) if relative.size else math.nan,
        "median": 100 * float(numpy.median(relative)) if relative.size else math.nan,
        "ratio": estimate.sum() / extracted.sum() if extracted.sum() > 0 else math.nan,
    }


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
        missing = [via for via in vias if via not in header["cuts"][scene]]
        if missing:
            fail(f"the {scene} extraction gives no resistance for {' '.join(missing)}")
    probed_layers = [layer for _, layer, _ in header["probes"]]
    probed_vias = [via for _, _, via in header["probes"] if via]
    if sorted(probed_layers) != sorted(routing) or sorted(probed_vias) != sorted(vias):
        fail(f"the probes of {arguments.nets} do not cover each layer and via once")

    # ESTIMATED WIRING
    # Each probe's SPEF gives every net's length on one layer (capacitance at 1 fF/um) and its
    # count of one via (resistance at 1 ohm a via).
    estimated = {}
    for path, layer, via in header["probes"]:
        for net, (capacitance, resistance, pins, dangling) in read_spef(path).items():
            entry = estimated.setdefault(net, {"pins": pins, "dangling": dangling})
            if entry["pins"] != pins:
                fail(f"{net} has {pins} pins in {path} and {entry['pins']} in another probe")
            entry[layer] = capacitance
            if via:
                entry[via] = float(round(resistance))

    # MATCHED NETS
    extracted = {scene: read_spef(header["spef"][scene][0]) for scene in SCENES}
    table_nets = {row["name"]: row for row in rows}
    counts = {"estimated": 0, "not extracted": 0, "other pins": 0, "off route": 0, "no length": 0}
    matched = []
    for net, entry in estimated.items():
        if net not in table_nets:
            continue
        counts["estimated"] += 1
        if any(net not in extracted[scene] for scene in SCENES):
            counts["not extracted"] += 1
        elif any(extracted[scene][net][2] != entry["pins"] for scene in SCENES):
            counts["other pins"] += 1
        elif entry["dangling"]:
            counts["off route"] += 1
        elif sum(entry.get(layer, 0.0) for layer in routing) <= 0:
            counts["no length"] += 1
        else:
            matched.append(net)
    if counts["estimated"] == 0:
        fail(f"no net of {arguments.nets} is in the global-route probes")
    if len(matched) < MINIMUM_MATCHED * counts["estimated"]:
        fail(f"only {len(matched)} of {counts['estimated']} estimated nets match the extraction "
             f"({counts['not extracted']} not extracted, {counts['other pins']} with other pins, "
             f"{counts['off route']} with a pin off the estimated route)")
    if len(matched) < MINIMUM_NETS:
        fail(f"only {len(matched)} nets match the extraction, fewer than {MINIMUM_NETS}")

    lengths = numpy.array([[estimated[net].get(layer, 0.0) for layer in routing] for net in matched])
    counts_by_via = numpy.array([[estimated[net].get(via, 0.0) for via in vias] for net in matched])
    pins = numpy.array([estimated[net]["pins"] for net in matched], dtype=float)
    layer_totals = dict(zip(routing, lengths.sum(axis=0)))
    via_totals = dict(zip(vias, counts_by_via.sum(axis=0)))
    whole_length = sum(layer_totals.values())
    whole_vias = sum(via_totals.values())
    fitted_layers = [layer for layer in routing if layer_totals[layer] >= MINIMUM_SHARE * whole_length]
    fitted_vias = [via for via in FITTED_VIAS if via in vias and via_totals[via] >= MINIMUM_SHARE * whole_vias]
    for layer in SIGNAL_LAYERS:
        if layer not in fitted_layers:
            fail(f"{layer} has less than {MINIMUM_SHARE:.0%} of the estimated length")
    layer_index = [routing.index(layer) for layer in fitted_layers]
    kept_layers = [layer for layer in routing if layer not in fitted_layers]
    kept_index = [routing.index(layer) for layer in kept_layers]
    fitted_length = lengths[:, layer_index].sum(axis=1)

    kinds = {}
    for kind, minimum in (("signal", MINIMUM_NETS), ("clock", MINIMUM_CLOCK_NETS)):
        group = [i for i, net in enumerate(matched) if table_nets[net]["type"] == kind and table_nets[net]["steiner"] > 0]
        if len(group) < minimum:
            fail(f"only {len(group)} matched {kind} nets have a Steiner length, fewer than {minimum}")
        kinds[kind] = numpy.array(group)
    steiner = numpy.array([table_nets[net]["steiner"] for net in matched])

    # FITS BY CORNER
    def was_values(scene):
        capacitance = numpy.array([header["layer"][(scene, layer)][1] * farad / 1e-15 for layer in routing])
        resistance = numpy.array([header["layer"][(scene, layer)][0] * ohm for layer in routing])
        via_resistance = numpy.array([header["via"][(scene, via)] * ohm for via in vias])
        return capacitance, resistance, via_resistance

    results = {}
    for scene in SCENES:
        extracted_capacitance = numpy.array([extracted[scene][net][0] for net in matched])
        extracted_resistance = numpy.array([extracted[scene][net][1] for net in matched])
        was_capacitance, was_resistance, was_via = was_values(scene)

        # Layers and vias left as they are take the RC file's values, and fixed vias the
        # extraction's, before the rest is fitted.
        layer_capacitance = was_capacitance.copy()
        layer_resistance = was_resistance.copy()
        via_resistance = numpy.array([header["cuts"][scene][via] for via in vias])
        fixed_vias = [i for i, via in enumerate(vias) if via not in fitted_vias]
        fitted_via_index = [vias.index(via) for via in fitted_vias]
        capacitance_target = extracted_capacitance - lengths[:, kept_index] @ was_capacitance[kept_index]
        resistance_target = (extracted_resistance - lengths[:, kept_index] @ was_resistance[kept_index]
                             - counts_by_via[:, fixed_vias] @ via_resistance[fixed_vias])
        fitted = weighted_fit(lengths[:, layer_index], capacitance_target, fitted_length)
        layer_capacitance[layer_index] = fitted
        fitted = weighted_fit(numpy.hstack([lengths[:, layer_index], counts_by_via[:, fitted_via_index]]),
                              resistance_target, fitted_length)
        layer_resistance[layer_index] = fitted[:len(layer_index)]
        via_resistance[fitted_via_index] = fitted[len(layer_index):]

        def estimate(capacitance, resistance, via):
            return lengths @ capacitance, lengths @ resistance + counts_by_via @ via

        new = estimate(layer_capacitance, layer_resistance, via_resistance)
        old = estimate(was_capacitance, was_resistance, was_via)
        groups = {"all layers": numpy.ones(len(matched), dtype=bool)}
        for layer in fitted_layers:
            share = lengths[:, routing.index(layer)] / numpy.maximum(lengths.sum(axis=1), 1e-9)
            groups[layer] = share >= DOMINANT_SHARE
        layer_quality = {}
        for group, members in groups.items():
            layer_quality[group] = {
                "capacitance": (quality(new[0][members], extracted_capacitance[members]),
                                quality(old[0][members], extracted_capacitance[members])),
                "resistance": (quality(new[1][members], extracted_resistance[members]),
                               quality(old[1][members], extracted_resistance[members])),
            }

        # The placement estimate adds to each pin a via of the mean resistance of the cut layers
        # between met1 and met4, so that part is taken off the extracted resistance first.
        between = vias[vias.index("via"):vias.index("via3") + 1] if "via" in vias and "via3" in vias else []
        if not between:
            fail("the technology has no via to via3 for the placement estimate's pin vias")
        pin_via = float(numpy.mean([via_resistance[vias.index(via)] for via in between]))
        wire = {}
        for kind, members in kinds.items():
            length = steiner[members]
            capacitance = weighted_fit(length[:, None], extracted_capacitance[members], length)[0]
            resistance = weighted_fit(length[:, None], extracted_resistance[members] - pin_via * pins[members],
                                      length)[0]
            wire[kind] = {
                "capacitance": capacitance, "resistance": resistance,
                "quality": (quality(capacitance * length, extracted_capacitance[members]),
                            quality(resistance * length + pin_via * pins[members], extracted_resistance[members])),
            }

        values = list(layer_capacitance[layer_index]) + list(layer_resistance[layer_index]) + list(via_resistance)
        values += [wire[kind][quantity] for kind in wire for quantity in ("resistance", "capacitance")]
        if not all(math.isfinite(value) and value > 0 for value in values):
            zero = [name for name, value in zip(fitted_layers * 2 + vias, values) if not value > 0]
            fail(f"{scene} corner: a fitted value came out zero or not finite ({' '.join(zero) or 'wire'})")
        results[scene] = {"capacitance": layer_capacitance, "resistance": layer_resistance, "via": via_resistance,
                          "wire": wire, "quality": layer_quality, "pin_via": pin_via}

    # OUTPUT
    # The slow corner's values are written without a corner, so that a session of one corner
    # takes them too, and the fast corner's follow with one.
    def capacitance_ui(femtofarad_per_um):
        return femtofarad_per_um * 1e-15 / farad

    def resistance_ui(ohm_value):
        return ohm_value / ohm

    slow_rules = display(header["spef"]["slow"][1])
    fast_rules = display(header["spef"]["fast"][1])
    lines = [
        "# Generated by scripts/fit_layer_rc.tcl and scripts/fit_layer_rc.py from the global route of",
        f"# {header['database']} (md5 {header['database_md5']}) and the OpenRCX extraction of",
        f"# {header['routed']} (md5 {header['routed_md5']}) with the kit's rules,",
        f"# {slow_rules} and",
        f"# {fast_rules}.",
        "# Regenerate it with make layer-rc, and do not edit it.",
        "# The values are per micron of wire as the global-route estimate lays it out, pin stubs",
        "# included, and not per micron of routed wire.",
    ]
    if kept_layers:
        lines.append(f"# {' '.join(kept_layers)} carry no estimated wiring and keep the values of {display(header['rc_file'])}.")
    fixed = [via for via in vias if via not in fitted_vias]
    lines.append(f"# {' '.join(fixed)} keep the kit's resistance, which the extraction used.")
    for scene, extreme in SCENES.items():
        indent, corner = ("", "") if scene == "slow" else ("  ", f"-corner {scene} ")
        result = results[scene]
        lines += ["", f"# {scene.upper()} CORNER, {extreme.upper()} RC"]
        if scene != "slow":
            lines += [f"# A session without a {scene} corner, such as a timing model of one corner, keeps the values above.",
                      f"if {{[sta::find_scene {scene}] ne \"NULL\"}} {{"]
        for i, layer in enumerate(routing):
            lines.append(f"{indent}set_layer_rc {corner}-layer {layer} "
                         f"-resistance {resistance_ui(result['resistance'][i]):.5e} "
                         f"-capacitance {capacitance_ui(result['capacitance'][i]):.5e}")
        for i, via in enumerate(vias):
            lines.append(f"{indent}set_layer_rc {corner}-via {via} -resistance {resistance_ui(result['via'][i]):.5e}")
        for kind in ("signal", "clock"):
            resistance = result["wire"][kind]["resistance"]
            capacitance = result["wire"][kind]["capacitance"]
            lines.append(f"{indent}set_wire_rc {corner}-{kind} -resistance {resistance_ui(resistance):.5e} "
                         f"-capacitance {capacitance_ui(capacitance):.5e}")
        if scene != "slow":
            lines.append("}")

    lines += ["", "# DATABASE VIAS",
              "# The extraction of the ECO stage and of the hand-off takes each via's resistance from the",
              "# database, where the lines above leave the estimate's values. The kit's go back there."]
    for via in vias:
        lines.append(f"[[ord::get_db_tech] findLayer {via}] setResistance {header['cuts']['slow'][via]:g}")
    with open(arguments.out + ".partial", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".partial", arguments.out)

    # REPORT
    report = [
        f"global route  {header['database']}",
        f"extraction    {header['routed']}, {header['spef']['slow'][0]} (slow), {header['spef']['fast'][0]} (fast)",
        f"was           {header['rc_file']}",
        f"nets          {counts['estimated']} estimated, {len(matched)} fitted; left out: "
        f"{counts['not extracted']} not in the extraction, {counts['other pins']} with other pins, "
        f"{counts['off route']} with a pin off the estimated route, {counts['no length']} without estimated wire",
        "",
        f"{'layer':<7} {'estimated um':>13} {'share':>7}",
    ]
    for layer in routing:
        report.append(f"{layer:<7} {layer_totals[layer]:13.1f} {100 * layer_totals[layer] / whole_length:6.1f}%"
                      + ("" if layer in fitted_layers else "  kept"))
    report += ["", f"{'via':<7} {'estimated':>13} {'share':>7}"]
    for via in vias:
        report.append(f"{via:<7} {via_totals[via]:13.0f} {100 * via_totals[via] / max(whole_vias, 1):6.1f}%"
                      + ("  fitted" if via in fitted_vias else "  kit"))

    def quality_columns(value):
        return (f"{value['nets']:7d} {value['r2']:8.4f} {value['mean']:9.1f}% {value['median']:9.1f}% "
                f"{value['ratio']:8.3f}")

    heading = f"{'nets':>7} {'R2':>8} {'mean err':>10} {'median':>10} {'sum':>8}"
    report += ["", "FIT QUALITY, global-route estimate against extraction, per net",
                f"{'corner':<6} {'nets by layer':<15} {'quantity':<11} {heading}   was: {heading}"]
    for scene in SCENES:
        for group, values in results[scene]["quality"].items():
            for quantity in ("capacitance", "resistance"):
                new, old = values[quantity]
                report.append(f"{scene:<6} {group:<15} {quantity:<11} {quality_columns(new)}        {quality_columns(old)}")
    report += ["", f"Nets by layer are those with at least {DOMINANT_SHARE:.0%} of their estimated length on the layer.",
               "", "PLACEMENT ESTIMATE, Steiner length against extraction, per net",
               f"{'corner':<6} {'wire':<7} {'quantity':<11} {heading}"]
    for scene in SCENES:
        for kind in ("signal", "clock"):
            capacitance_quality, resistance_quality = results[scene]["wire"][kind]["quality"]
            report.append(f"{scene:<6} {kind:<7} {'capacitance':<11} {quality_columns(capacitance_quality)}")
            report.append(f"{scene:<6} {kind:<7} {'resistance':<11} {quality_columns(resistance_quality)}")

    report += ["", "VALUES",
               f"{'layer':<7}" + "".join(f" {scene + ' fF/um':>12} {scene + ' ohm/um':>12}" for scene in SCENES)
               + f" {'was fF/um':>10} {'was ohm/um':>10}"]
    for i, layer in enumerate(routing):
        line = f"{layer:<7}"
        for scene in SCENES:
            line += f" {results[scene]['capacitance'][i]:12.4f} {results[scene]['resistance'][i]:12.4f}"
        was_resistance, was_capacitance = header["layer"][("slow", layer)]
        report.append(line + f" {was_capacitance * farad / 1e-15:10.4f} {was_resistance * ohm:10.4f}"
                      + ("" if layer in fitted_layers else "  kept"))
    report += ["", f"{'via':<7}" + "".join(f" {scene + ' ohm':>12}" for scene in SCENES) + f" {'was ohm':>10}"]
    for i, via in enumerate(vias):
        line = f"{via:<7}" + "".join(f" {results[scene]['via'][i]:12.3f}" for scene in SCENES)
        report.append(line + f" {header['via'][('slow', via)] * ohm:10.3f}" + ("  fitted" if via in fitted_vias else "  kit"))
    report += ["", f"{'wire':<7}" + "".join(f" {scene + ' fF/um':>12} {scene + ' ohm/um':>12}" for scene in SCENES)]
    for kind in ("signal", "clock"):
        line = f"{kind:<7}"
        for scene in SCENES:
            wire = results[scene]["wire"][kind]
            line += f" {wire['capacitance']:12.4f} {wire['resistance']:12.4f}"
        report.append(line)
    report.append("pin via " + " ".join(f"{scene} {results[scene]['pin_via']:.3f} ohm" for scene in SCENES))
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
