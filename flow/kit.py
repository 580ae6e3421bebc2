#!/usr/bin/env python3
"""Write the project's view of the IHP SG13G2 kit into build/kit/.

Every value is read from the installed PDK and the flow platform. The cells'
LEF and Liberty come from the platform, as sign-off reads them, and the SRAM's
views and the extraction rules from the PDK. Where the two kits disagree, the
stricter value is kept, so the set-up can only tighten the kit.
"""

import os
import pathlib
import re
import sys

PDK = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
PLATFORM = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

CELL_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
SRAM_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UPPER_LAYERS = ["TopMetal1", "TopMetal2"]

# routing resource kept back per layer in global routing
LAYER_ADJUSTMENT = {
    "Metal2": 0.65,
    "Metal3": 0.5,
    "Metal4": 0.15,
    "Metal5": 0.15,
    "TopMetal1": 0.15,
}


# Neighbours of the measured wire in the extraction pattern, in tracks. A
# wire on every third track of its own and the adjacent layers gives the
# per-length capacitance of the routed partition; a wire on every second
# track read about 25% above its extraction.
RC_NEIGHBOUR_TRACKS = 3
RC_CROSSING_TRACKS = 3


def need(path):
    if not path.is_file():
        sys.exit(f"kit: missing {path}")
    return path


def lef_layers(path):
    layers = {}
    text = path.read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
        values = {}
        for line in match.group(2).splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] in ("TYPE", "DIRECTION"):
                values[words[0]] = words[1]
            elif words[0] in ("PITCH", "WIDTH", "OFFSET", "SPACING") and words[0] not in values:
                try:
                    values[words[0]] = float(words[1])
                except ValueError:
                    pass
        layers[match.group(1)] = values
    return layers


def lef_site(path, site):
    text = path.read_text()
    match = re.search(rf"SITE\s+{site}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"kit: no site {site} in {path}")
    return float(match.group(1)), float(match.group(2))


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def make_list(config, name):
    """Words of a '+=' or '?=' list variable in the platform's config.mk."""
    text = config.read_text().replace("\\\n", " ")
    words = []
    for match in re.finditer(rf"^export\s+{name}\s*[+?:]?=(.*)$", text, re.M):
        words += match.group(1).split()
    return words


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    cells = PDK / "libs.ref" / "sg13g2_stdcell"
    srams = PDK / "libs.ref" / "sg13g2_sram"
    tech_lef = need(PLATFORM / "lef" / "sg13g2_tech.lef")
    cell_lef = need(PLATFORM / "lef" / "sg13g2_stdcell.lef")
    sram_lef = need(srams / "lef" / f"{SRAM}.lef")
    cell_gds = need(PLATFORM / "gds" / "sg13g2_stdcell.gds")
    sram_gds = need(srams / "gds" / f"{SRAM}.gds")
    sram_model = need(srams / "verilog" / f"{SRAM}.v")
    cell_model = need(cells / "verilog" / "sg13g2_stdcell.v")
    rcx_rules = need(PDK / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules")
    spread_rules = {
        corner: need(PDK / "libs.tech" / "librelane" / "openrcx" / f"ihp-sg13g2.{corner}.magic.rules")
        for corner in ("min", "nom", "max")
    }
    config = need(PLATFORM / "config.mk")
    layer_map = need(PLATFORM / "sg13g2.lyt")
    layer_props = need(PLATFORM / "sg13g2.lyp")

    cell_libs = {c: need(PLATFORM / "lib" / f"sg13g2_stdcell_{v}.lib") for c, v in CELL_CORNERS.items()}
    sram_libs = {c: need(srams / "lib" / f"{SRAM}_{v}.lib") for c, v in SRAM_CORNERS.items()}

    # technology
    layers = lef_layers(tech_lef)
    pdk_layers = lef_layers(need(cells / "lef" / "sg13g2_tech.lef"))
    site = "CoreSite"
    site_width, row_height = lef_site(cell_lef, site)

    # tracks on the cells' grid, which the platform's tracks miss: the site
    # width across and the Metal1 pitch up, which divides the row height
    y_pitch = pdk_layers["Metal1"]["PITCH"]
    if abs(row_height / y_pitch - round(row_height / y_pitch)) > 1e-6:
        sys.exit(f"kit: Metal1 pitch {y_pitch} does not divide the row height {row_height}")
    tracks = {}
    for layer in SIGNAL_LAYERS:
        tracks[layer] = (0.0, site_width, 0.0, y_pitch)

    # the upper layers keep the larger of the two kits' pitches, since the
    # platform's TopMetal1 pitch is under its width plus spacing
    for layer in UPPER_LAYERS:
        pitch = max(layers[layer]["PITCH"], pdk_layers[layer]["PITCH"])
        least = max(layers[layer]["WIDTH"] + layers[layer].get("SPACING", 0.0),
                    pdk_layers[layer]["WIDTH"] + pdk_layers[layer].get("SPACING", 0.0))
        if pitch < least - 1e-6:
            sys.exit(f"kit: {layer} pitch {pitch} under width plus spacing {least}")
        offset = pdk_layers[layer].get("OFFSET", pitch / 2)
        tracks[layer] = (offset, pitch, offset, pitch)

    # cell lists
    macros = lef_macros(cell_lef)
    platform_dont_use = make_list(config, "DONT_USE_CELLS")
    platform_fill = make_list(config, "FILL_CELLS")

    def matching(pattern):
        return [m for m in macros if re.fullmatch(pattern, m)]

    hold = matching(r"sg13g2_dlygate4sd\d_1")
    fill = [c for c in platform_fill if "decap" not in c]
    fill += [c for c in matching(r"sg13g2_fill_\d+") if c not in fill]
    decap = matching(r"sg13g2_decap_\d+")
    tie_high = ("sg13g2_tiehi", "L_HI")
    tie_low = ("sg13g2_tielo", "L_LO")
    antenna = matching(r"sg13g2_antennanp")
    scan_flops = matching(r"sg13g2_sdf\w+")
    latches = matching(r"sg13g2_dl[hl]\w*")
    clock_gates = matching(r"sg13g2_s?lgcp_\d")
    three_state = matching(r"sg13g2_e(buf|inv)n_\d")
    cts_buffers = matching(r"sg13g2_buf_(4|8|16)")
    cts_root = "sg13g2_buf_16"

    dont_use = []
    for cell in (platform_dont_use + clock_gates + ["sg13g2_sighold"] + hold + scan_flops
                 + latches + three_state + antenna + decap):
        if cell not in dont_use:
            dont_use.append(cell)
    missing = [c for c in dont_use if c not in macros]
    if missing:
        sys.exit(f"kit: unknown cells {missing}")

    # layout set-up
    lines = [
        "# generated by flow/kit.py from the installed PDK and flow platform; do not edit",
        f"set kit(pdk) {PDK}",
        f"set kit(platform) {PLATFORM}",
        f"set kit(tech_lef) {tech_lef}",
        f"set kit(cell_lef) {cell_lef}",
        f"set kit(sram) {SRAM}",
        f"set kit(sram_lef) {sram_lef}",
        f"set kit(cell_gds) {cell_gds}",
        f"set kit(sram_gds) {sram_gds}",
        f"set kit(cell_model) {cell_model}",
        f"set kit(sram_model) {sram_model}",
        f"set kit(layer_map) {layer_map}",
        f"set kit(layer_props) {layer_props}",
        f"set kit(rcx_rules) {rcx_rules}",
        f"set kit(corners) {{{' '.join(CELL_CORNERS)}}}",
    ]
    for corner in CELL_CORNERS:
        lines.append(f"set kit(libs,{corner}) {{{cell_libs[corner]} {sram_libs[corner]}}}")
    lines += [
        f"set kit(site) {site}",
        f"set kit(site_width) {site_width}",
        f"set kit(row_height) {row_height}",
        f"set kit(dont_use) {{{' '.join(dont_use)}}}",
        f"set kit(cts_buffers) {{{' '.join(cts_buffers)}}}",
        f"set kit(cts_root_buffer) {cts_root}",
        f"set kit(hold_cells) {{{' '.join(hold)}}}",
        f"set kit(tie_high) {{{' '.join(tie_high)}}}",
        f"set kit(tie_low) {{{' '.join(tie_low)}}}",
        f"set kit(fill_cells) {{{' '.join(fill)}}}",
        f"set kit(antenna_cell) {antenna[0]}",
        "# the kit has no well-tap or end-cap cells, and its cells need none",
        "set kit(tap_cells) {}",
        f"set kit(layer_adjustment) {{{' '.join(f'{k} {v}' for k, v in LAYER_ADJUSTMENT.items())}}}",
        "",
    ]
    (out / "kit.tcl").write_text("\n".join(lines))

    track_lines = ["# generated by flow/kit.py: tracks on the standard cells' grid"]
    for layer, (x_offset, x_pitch, y_offset, y_pitch) in tracks.items():
        track_lines.append(
            f"make_tracks {layer} -x_offset {x_offset:g} -x_pitch {x_pitch:g}"
            f" -y_offset {y_offset:g} -y_pitch {y_pitch:g}"
        )
    (out / "tracks.tcl").write_text("\n".join(track_lines) + "\n")

    # make's view, for the synthesis step and the stamps
    mk = [
        "# generated by flow/kit.py; do not edit",
        f"KIT_TECH_LEF := {tech_lef}",
        f"KIT_CELL_LEF := {cell_lef}",
        f"KIT_SRAM_LEF := {sram_lef}",
        f"KIT_SRAM_MODEL := {sram_model}",
        f"KIT_CELL_MODEL := {cell_model}",
    ]
    mk += [
        f"KIT_CELL_GDS := {cell_gds}",
        f"KIT_SRAM_GDS := {sram_gds}",
        f"KIT_LAYER_MAP := {need(PLATFORM / 'sg13g2.map')}",
    ]
    for corner in CELL_CORNERS:
        mk.append(f"KIT_CELL_LIB_{corner.upper()} := {cell_libs[corner]}")
        mk.append(f"KIT_SRAM_LIB_{corner.upper()} := {sram_libs[corner]}")
    mk.append(f"KIT_DONT_USE := {' '.join(dont_use)}")
    (out / "kit.mk").write_text("\n".join(mk) + "\n")

    write_rc_pattern(out, layers, tracks, rcx_rules, spread_rules)


def write_rc_pattern(out, layers, tracks, rcx_rules, spread_rules):
    """A DEF with one measured wire for each routing layer among neighbours.

    Each wire has neighbours every RC_NEIGHBOUR_TRACKS tracks on both sides and
    crossing wires every RC_CROSSING_TRACKS tracks on the layers below and
    above. Each layer has a tile of its own, far from the others.
    flow/kit_rc.tcl extracts the DEF with the kit's rules.
    """
    order = SIGNAL_LAYERS + UPPER_LAYERS
    length = 400.0
    tile = 600.0
    dbu = 1000
    nets = []
    pins = []

    def point(x, y):
        return f"( {round(x * dbu)} {round(y * dbu)} )"

    def wire(name, layer, x1, y1, x2, y2):
        nets.append(f"- {name} + ROUTED {layer} {point(x1, y1)} {point(x2, y2)} ;")

    def pitch_of(layer):
        vertical = layers[layer]["DIRECTION"] == "VERTICAL"
        return vertical, tracks[layer][1] if vertical else tracks[layer][3]

    for index, layer in enumerate(order):
        vertical, pitch = pitch_of(layer)
        centre_x = tile * index + tile / 2
        centre_y = tile / 2
        for side in (-2, -1, 0, 1, 2):
            name = f"{layer}_wire" if side == 0 else f"{layer}_near{side + 2}"
            if vertical:
                x = centre_x + side * RC_NEIGHBOUR_TRACKS * pitch
                wire(name, layer, x, centre_y - length / 2, x, centre_y + length / 2)
            else:
                y = centre_y + side * RC_NEIGHBOUR_TRACKS * pitch
                wire(name, layer, centre_x - length / 2, y, centre_x + length / 2, y)
        if vertical:
            pins.append((f"{layer}_wire", layer, centre_x, centre_y - length / 2))
        else:
            pins.append((f"{layer}_wire", layer, centre_x - length / 2, centre_y))
        for neighbour in order[max(index - 1, 0):index] + order[index + 1:index + 2]:
            cross_vertical, cross_pitch = pitch_of(neighbour)
            step = RC_CROSSING_TRACKS * cross_pitch
            for k in range(int(length / step)):
                position = k * step - length / 2
                name = f"{layer}_{neighbour}_{k}"
                if cross_vertical:
                    x = centre_x + position
                    wire(name, neighbour, x, centre_y - 10, x, centre_y + 10)
                else:
                    y = centre_y + position
                    wire(name, neighbour, centre_x - 10, y, centre_x + 10, y)

    text = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN rc_pattern ;",
        f"UNITS DISTANCE MICRONS {dbu} ;",
        f"DIEAREA ( 0 0 ) {point(tile * len(order), tile)} ;",
        f"PINS {len(pins)} ;",
    ]
    for name, layer, x, y in pins:
        text.append(
            f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL"
            f" + LAYER {layer} ( -100 -100 ) ( 100 100 ) + PLACED {point(x, y)} N ;"
        )
    text += ["END PINS", f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN", ""]
    (out / "rc_pattern.def").write_text("\n".join(text))

    lines = [
        "# generated by flow/kit.py",
        f"set rc_layers {{{' '.join(order)}}}",
        f"set rc_length {length}",
        f"set rc_rules(nominal) {rcx_rules}",
    ]
    for corner, path in spread_rules.items():
        lines.append(f"set rc_rules({corner}) {path}")
    (out / "rc_pattern.tcl").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
