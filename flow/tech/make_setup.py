#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIB = f"{SRAM}_TT_1p8V_25C.lib"
SLOW_CORNER = "ss_100C_1v60"
FAST_CORNER = "ff_n40C_1v95"
TYPICAL_CORNER = "tt_025C_1v80"
MAX_TRANSITION_NS = 1.2
SRAM_ANTENNA_GATE_AREA = 0.06
SRAM_UNLIMITED_BUSES = ("addr0", "wmask0", "addr1")
# The macro's layout has nothing on met3 or met4 within 1.36 um of its bottom and top edges but the
# met4 signal pins, which run on inward past their 1.06 um LEF shapes (read from the kit's GDS;
# the first met3 and met4 of the rings and the ring's vias start at 1.36 um). The kit's LEF
# obstructs met3 and met4 from 0.62 um, which left the router no clean way into a pin once the
# macro is turned by 90 degrees.
SRAM_EDGE_BAND = 1.36


def fail(message):
    sys.exit(f"make_setup: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY SCAN

def cell_groups(text):
    """Yield (name, body) for every top-level cell group of a Liberty file."""
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text, re.M):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            brace = text.find("{", position), text.find("}", position)
            if brace[1] < 0:
                fail(f"unbalanced braces in cell {match.group(1)}")
            if 0 <= brace[0] < brace[1]:
                depth += 1
                position = brace[0] + 1
            else:
                depth -= 1
                position = brace[1] + 1
        yield match.group(1), text[match.end():position]


def split_drive(name):
    found = re.fullmatch(PREFIX + r"(\w+?)_(\d+)", name)
    if not found:
        return None, None
    return found.group(1), int(found.group(2))


# DON'T-USE LIST

def platform_dont_use(config_mk):
    text = read(config_mk)
    block = re.search(r"DONT_USE_CELLS\s*\+?=((?:.*\\\n)*.*)", text)
    if not block:
        fail(f"no DONT_USE_CELLS in {config_mk}")
    cells = re.findall(PREFIX + r"\w+", block.group(1))
    if not cells:
        fail(f"DONT_USE_CELLS in {config_mk} names no cell")
    return cells


def flop_families(cells):
    families = {}
    for name, body in cells.items():
        if not re.search(r"^\s*ff\s*\(", body, re.M):
            continue
        stem, drive = split_drive(name)
        if stem is None:
            fail(f"flop {name} has no drive suffix")
        families.setdefault(stem, []).append(drive)
    return families


# RUN-TIME SRAM VIEWS

def sram_liberty(text):
    """Drop the bus-level max_transition of the address and mask buses."""
    removed = []

    def drop(match):
        removed.append(match.group(1))
        return match.group(0).replace(match.group(2), "")

    pattern = r"bus\((\w+)\)\s*\{[^{}]*?(\n[ \t]*max_transition\s*:\s*0\.04\s*;)"
    text = re.sub(pattern, drop, text)
    if sorted(removed) != sorted(SRAM_UNLIMITED_BUSES):
        fail(f"expected a 0.04 ns max_transition on {', '.join(SRAM_UNLIMITED_BUSES)} "
             f"in {SRAM_LIB}, found it on {', '.join(removed) or 'none'}")
    if re.search(r"max_transition\s*:\s*0\.04", text):
        fail(f"a 0.04 ns max_transition is left in {SRAM_LIB}")
    return text


def sram_lef(text):
    """Give every input pin a gate area, so that the router repairs antennas on nets into the macro."""
    if "ANTENNA" in text:
        fail(f"{SRAM}.lef already has antenna data; check the kit before patching it again")
    pins = 0

    def add(match):
        nonlocal pins
        pins += 1
        return f"{match.group(0)}\n{match.group(1)}ANTENNAGATEAREA {SRAM_ANTENNA_GATE_AREA} ;"

    text = re.sub(r"^([ \t]*)DIRECTION INPUT ;", add, text, flags=re.M)
    expected = len(re.findall(r"^\s*PIN\s+(?:din0|addr0|addr1|wmask0|csb0|csb1|web0|clk0|clk1)\b", text, re.M))
    if pins == 0 or pins != expected:
        fail(f"patched {pins} input pins of {SRAM}.lef, expected {expected}")
    return text, pins


def sram_edge_band(text):
    """Describe the bands along the pin edges as the layout has them, and obstruct met3 inside.

    Obstructions on met3 and met4 are cut back to the band's inner line, each met4 signal pin's
    continuation between its LEF shape and that line is obstructed, and met3 is obstructed over
    the whole macro inside the band, so that no signal crosses the macro on met3 through an
    opening of the kit's obstruction.
    """
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {SRAM}.lef")
    width, height = float(size.group(1)), float(size.group(2))
    band = SRAM_EDGE_BAND
    grid = 1000

    def um(value):
        return f"{round(value * grid) / grid:g}"

    # Signal pins on met4, by edge.
    bottom, top = [], []
    for name, body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if rect and layer == "met4":
                x0, y0, x1, y1 = map(float, rect.groups())
                if y0 == 0:
                    bottom.append((x0, x1, y1))
                elif y1 == height:
                    top.append((x0, x1, y0))
                else:
                    fail(f"met4 pin {name} of {SRAM}.lef lies on neither the bottom nor the top edge")
    if len(bottom) + len(top) < 100:
        fail(f"found only {len(bottom) + len(top)} met4 signal pins in {SRAM}.lef")
    if any(y1 >= band for _, _, y1 in bottom) or any(y0 <= height - band for _, _, y0 in top):
        fail(f"a met4 pin of {SRAM}.lef reaches past the {band} um band")

    # The obstruction section, cut back and extended.
    section = re.search(r"^([ \t]*)OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*\n", text, re.M | re.S)
    if not section:
        fail(f"no OBS section in {SRAM}.lef")
    lines = []
    layer = None
    cut = dropped = 0
    for line in section.group(2).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            lines.append(line)
            continue
        rect = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if rect and layer in ("met3", "met4"):
            x0, y0, x1, y1 = map(float, rect.groups()[1:])
            low, high = max(y0, band), min(y1, height - band)
            if low >= high:
                dropped += 1
                continue
            if (low, high) != (y0, y1):
                cut += 1
            line = f"{rect.group(1)}RECT  {um(x0)} {um(low)} {um(x1)} {um(high)} ;"
        lines.append(line)
    indent = section.group(1)
    added = [f"{indent}LAYER  met4 ;"]
    added += [f"{indent}   RECT  {um(x0)} {um(y1)} {um(x1)} {um(band)} ;" for x0, x1, y1 in bottom]
    added += [f"{indent}   RECT  {um(x0)} {um(height - band)} {um(x1)} {um(y0)} ;" for x0, x1, y0 in top]
    added += [f"{indent}LAYER  met3 ;",
              f"{indent}   RECT  {um(band)} {um(band)} {um(width - band)} {um(height - band)} ;"]
    if cut + dropped == 0:
        fail(f"no met3 or met4 obstruction of {SRAM}.lef reached into the {band} um band")
    body = "\n".join(lines + added) + "\n"
    text = text[:section.start(2)] + body + text[section.end(2):]
    return text, cut, dropped


# OUTPUT

def tcl_list(items):
    return "{" + " ".join(items) + "}"


def make_list(items, indent="  "):
    return " \\\n".join([""] + [indent + item for item in items])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--platform-dir")
    parser.add_argument("--sram-lib", help="source Liberty of the SRAM, default the kit's")
    parser.add_argument("--sram-lef", help="source LEF of the SRAM, default the kit's")
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()
    if not args.pdk_root:
        fail("PDK_ROOT is not set")
    if not args.platform_dir:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("give --platform-dir or set FLOW_HOME")
        args.platform_dir = os.path.join(flow_home, "platforms", "sky130hd")

    kit = Path(args.pdk_root) / "sky130A" / "libs.ref"
    cell_libs = kit / "sky130_fd_sc_hd" / "lib"
    sram_dir = kit / "sky130_sram_macros"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # STANDARD CELLS, ALL CORNERS
    corners = {}
    for corner in (SLOW_CORNER, FAST_CORNER, TYPICAL_CORNER):
        path = cell_libs / f"{PREFIX}{corner}.lib"
        corners[corner] = dict(cell_groups(read(path)))
        if len(corners[corner]) < 400:
            fail(f"only {len(corners[corner])} cells read from {path}")
    names = set(corners[SLOW_CORNER])
    for corner, cells in corners.items():
        if set(cells) != names:
            fail(f"{corner} has other cells than {SLOW_CORNER}: "
                 f"{sorted(set(cells) ^ names)[:5]}")
    cells = corners[SLOW_CORNER]

    # DON'T-USE
    barred = set(platform_dont_use(Path(args.platform_dir) / "config.mk"))
    barred |= {name for name in names if name.startswith(PREFIX + "lpflow_")}
    barred |= {name for name in names if name.startswith(PREFIX + "probe")}
    families = flop_families(cells)
    if len(families) < 20:
        fail(f"only {len(families)} flop families found")
    weakest = {f"{PREFIX}{stem}_{min(drives)}" for stem, drives in families.items()}
    barred |= weakest
    unknown = sorted(barred - names)
    if unknown:
        fail(f"don't-use cells missing from the library: {unknown}")
    for stem in ("dfxtp", "dfrtp", "sdfxtp", "sdfrtp", "edfxtp", "dfbbp"):
        if stem not in families:
            fail(f"flop family {stem} not found")
    dont_use = sorted(barred)

    # CLOCK TREE AND HOLD CELLS
    def by_drive(stem):
        found = sorted((split_drive(name)[1], name) for name in names if split_drive(name)[0] == stem)
        if not found:
            fail(f"no {stem} cells in the library")
        return [name for _, name in found]

    cts_buffers = by_drive("clkbuf")
    cts_inverters = by_drive("clkinv")
    cts_root = cts_buffers[-1]
    hold_cells = sorted(name for name in names
                        if re.match(PREFIX + r"(dlygate|dlymetal)\w*_\d+$", name))
    if not hold_cells:
        fail("no dlygate or dlymetal delay cells in the library")
    overlap = set(cts_buffers + cts_inverters + hold_cells) & barred
    if overlap:
        fail(f"cells both barred and listed for use: {sorted(overlap)}")

    # SRAM RUN-TIME VIEWS
    lib_source = Path(args.sram_lib or sram_dir / "lib" / SRAM_LIB)
    lef_source = Path(args.sram_lef or sram_dir / "lef" / f"{SRAM}.lef")
    gds = sram_dir / "gds" / f"{SRAM}.gds"
    if not gds.is_file():
        fail(f"missing {gds}")
    lib_copy = out / SRAM_LIB
    lef_copy = out / f"{SRAM}.lef"
    lib_copy.write_text(sram_liberty(read(lib_source)))
    lef_text, pins = sram_lef(read(lef_source))
    lef_text, cut, dropped = sram_edge_band(lef_text)
    print(f"make_setup: {SRAM}.lef: {pins} input pins given a gate area; {cut} met3/met4 "
          f"obstructions cut back to the {SRAM_EDGE_BAND} um band along the pin edges, {dropped} dropped")
    lef_copy.write_text(lef_text)

    # LIBERTY LISTS
    def corner_libs(corner):
        return [str(cell_libs / f"{PREFIX}{corner}.lib"), str(lib_copy)]

    slow_libs = corner_libs(SLOW_CORNER)
    fast_libs = corner_libs(FAST_CORNER)
    typical_libs = corner_libs(TYPICAL_CORNER)
    tech_lef = Path(args.platform_dir) / "lef" / "sky130_fd_sc_hd.tlef"
    cell_lef = Path(args.platform_dir) / "lef" / "sky130_fd_sc_hd_merged.lef"
    for path in (tech_lef, cell_lef):
        if not path.is_file():
            fail(f"missing {path}")

    # SETUP.TCL
    tcl = [
        f"set tech_dont_use_cells {tcl_list(dont_use)}",
        f"set tech_cts_buffers {tcl_list(cts_buffers)}",
        f"set tech_cts_inverters {tcl_list(cts_inverters)}",
        f"set tech_cts_root_buffer {cts_root}",
        f"set tech_hold_cells {tcl_list(hold_cells)}",
        f"set tech_max_transition_ns {MAX_TRANSITION_NS}",
        "",
        f"set tech_corners {{slow fast}}",
        f"set tech_slow_libs {tcl_list(slow_libs)}",
        f"set tech_fast_libs {tcl_list(fast_libs)}",
        f"set tech_typical_libs {tcl_list(typical_libs)}",
        "",
        f"set tech_lef {tech_lef}",
        f"set tech_cell_lef {cell_lef}",
        f"set tech_sram {SRAM}",
        f"set tech_sram_lef {lef_copy}",
        f"set tech_sram_lib {lib_copy}",
        f"set tech_sram_gds {gds}",
    ]
    (out / "setup.tcl").write_text("\n".join(tcl) + "\n")

    # SETUP.MK
    mk = [
        f"TECH_DONT_USE_CELLS ={make_list(dont_use)}",
        f"TECH_CTS_BUFFERS ={make_list(cts_buffers)}",
        f"TECH_CTS_INVERTERS ={make_list(cts_inverters)}",
        f"TECH_CTS_ROOT_BUFFER = {cts_root}",
        f"TECH_HOLD_CELLS ={make_list(hold_cells)}",
        f"TECH_MAX_TRANSITION_NS = {MAX_TRANSITION_NS}",
        "",
        "TECH_CORNERS = slow fast",
        f"TECH_SLOW_LIB_FILES ={make_list(slow_libs)}",
        f"TECH_FAST_LIB_FILES ={make_list(fast_libs)}",
        f"TECH_TYPICAL_LIB_FILES ={make_list(typical_libs)}",
        "",
        f"TECH_LEF = {tech_lef}",
        f"TECH_CELL_LEF = {cell_lef}",
        f"TECH_SRAM = {SRAM}",
        f"TECH_SRAM_LEF = {lef_copy}",
        f"TECH_SRAM_LIB = {lib_copy}",
        f"TECH_SRAM_GDS = {gds}",
    ]
    (out / "setup.mk").write_text("\n".join(mk) + "\n")

    print(f"make_setup: {len(dont_use)} don't-use cells ({len(weakest)} weakest flops), "
          f"{len(cts_buffers)} + {len(cts_inverters)} clock cells, {len(hold_cells)} hold cells, "
          f"{pins} SRAM input pins with antenna area")


if __name__ == "__main__":
    main()
