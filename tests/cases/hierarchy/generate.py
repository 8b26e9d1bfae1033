#!/usr/bin/env python3
# Small cpr_top and cpr_tile netlists for the hierarchy checks

import argparse
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parents[3]
TILES = 8
SRAMS = ("u_dl1_west_even", "u_dl1_west_odd", "u_dl1_east_even", "u_dl1_east_odd",
         "u_dl2_west_even", "u_dl2_west_odd", "u_dl2_east_even", "u_dl2_east_odd")

# Each case and what it changes from the clean pair
CASES = {
    "clean": {},
    "enable_late": {"enable_buffers": 80},
    "no_loop": {"loop_name": "held_seed"},
    "unlinked": {"unknown_cell": True},
    "clock_late": {"tile_clock_buffers": 30},
    "slvt_heavy": {"slvt_buffers": 120},
}


def ports(source, module):
    """(direction, width, name) of a module's ports, in the order of its header."""
    text = (ROOT / source).read_text()
    header = re.search(rf"module {module}\b.*?\((.*?)\);", text, re.S).group(1)
    found = []
    for direction, msb, name in re.findall(r"(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)", header):
        found.append((direction, int(msb) + 1 if msb else 1, name))
    return found


def declare(module, port_list):
    lines = [f"module {module} ({', '.join(name for _, _, name in port_list)});"]
    for direction, width, name in port_list:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    return lines


def flop(name, clock, data, output):
    return f"  DFFHQNx1_ASAP7_75t_L \\{name} (.CLK({clock}), .D({data}), .QN({output}));"


def chain(prefix, cell, source, length, lines):
    """Buffers in series from source; returns the last net."""
    net = source
    for index in range(length):
        lines.append(f"  wire {prefix}_{index};")
        lines.append(f"  {cell} {prefix}_buffer_{index} (.A({net}), .Y({prefix}_{index}));")
        net = f"{prefix}_{index}"
    return net


def tile(case):
    lines = declare("cpr_tile", ports("rtl/tile/cpr_tile.sv", "cpr_tile"))
    lines += ["  wire [46:0] total_q;", "  wire [11:0] seed_q;"]

    # Clock, with an optional delay ahead of the tile's registers
    # Each gate clocks eight registers, so that no gated clock needs a tree.
    clock = chain("clock_delay", "BUFx2_ASAP7_75t_L", "clk", case.get("tile_clock_buffers", 0), lines)
    registers = ([(f"total_real[{bit}]", f"total_data[{bit}]", f"total_q[{bit}]") for bit in range(47)]
                 + [(f"seed[{bit}]", f"seed_data[{bit}]", f"seed_q[{bit}]") for bit in range(12)]
                 + [(f"part_data_reg[{bit}]", f"total_q[{bit % 47}]", f"part_data[{bit}]") for bit in range(76)]
                 + [(f"seedraw_reg[{bit}]", f"seed_q[{bit}]", f"seedraw_data[{bit}]") for bit in range(11)])
    for index, (name, data, output) in enumerate(registers):
        gate = index // 8
        if index % 8 == 0:
            lines.append(f"  wire gated_clk_{gate};")
            lines.append(f"  ICGx1_ASAP7_75t_L \\g_gate[{gate}].u_gate/u_icg  (.CLK({clock}), .ENA(en), .SE(scan_mode), .GCLK(gated_clk_{gate}));")
        lines.append(flop(f"{name}$_DFF_P_ ", f"gated_clk_{gate}", data, output))

    # SLVT buffers on a spare branch, for the Vt-mix check
    chain("spare", "BUFx2_ASAP7_75t_SL", "seed_q[11]", case.get("slvt_buffers", 0), lines)

    lines.append("  TAPCELL_ASAP7_75t_L TAP_0 ();")
    lines.append("  FILLER_ASAP7_75t_R FILLER_0 ();")
    lines.append("endmodule")
    return lines


def top(case):
    top_ports = ports("rtl/top/cpr_top.sv", "cpr_top")
    tile_ports = ports("rtl/tile/cpr_tile.sv", "cpr_tile")
    lines = declare("cpr_top", top_ports)
    lines += ["  wire en_n, en, reset_n, core_reset, pipeline_enable, address_n, out_n;",
              "  wire [46:0] total;", "  wire [11:0] seed;"]
    for index in range(TILES):
        lines += [f"  wire [75:0] part_{index};", f"  wire [10:0] seedraw_{index};"]

    # Clock root, so that the port's driver sees one load
    lines.append("  wire core_clk;")
    lines.append("  BUFx12f_ASAP7_75t_L u_clock_root (.A(clk), .Y(core_clk));")

    # Enable and core reset at the spine centre
    lines.append(flop("u_core_control.en$_DFF_P_ ", "core_clk", "sym_in_valid", "en_n"))
    lines.append(flop("u_core_control.core_reset$_DFF_P_ ", "core_clk", "sym_in_valid", "reset_n"))
    lines.append("  NAND2xp5_ASAP7_75t_L u_enable_or (.A(en_n), .B(reset_n), .Y(pipeline_enable));")
    enable = chain("enable_delay", "BUFx2_ASAP7_75t_R", "pipeline_enable", case.get("enable_buffers", 0), lines)
    for index in range(TILES + 1):
        lines.append(f"  wire enable_{index};")
        lines.append(f"  BUFx4_ASAP7_75t_L u_enable_buffer_{index} (.A({enable}), .Y(enable_{index}));")

    # Window totals and seeds at the spine output, each behind a gate like the tile's registers
    broadcast = ([(f"u_combiner.total_data[{bit}]", f"sym_in_data[{bit}]", f"total[{bit}]") for bit in range(47)]
                 + [(f"u_unwrap.seed_data[{bit}]", f"sym_in_data[{47 + bit}]", f"seed[{bit}]") for bit in range(12)])
    for index, (name, data, output) in enumerate(broadcast):
        gate = index // 8
        if index % 8 == 0:
            lines.append(f"  wire spine_clk_{gate};")
            lines.append(f"  ICGx1_ASAP7_75t_L \\u_spine_gate_{gate}  (.CLK(core_clk), .ENA(pipeline_enable), .SE(scan_mode), .GCLK(spine_clk_{gate}));")
        lines.append(flop(f"{name}$_DFF_P_ ", f"spine_clk_{gate}", data, output))

    # Carried seed, each bit fed back through the raw seed of tile 0
    loop = case.get("loop_name", "carried_seed")
    for bit in range(12):
        lines += [f"  wire carried_{bit}, carried_next_{bit};",
                  f"  XNOR2xp5_ASAP7_75t_L u_loop_{bit} (.A(carried_{bit}), .B(seedraw_0[{bit % 11}]), .Y(carried_next_{bit}));",
                  flop(f"u_unwrap.{loop}[{bit}]$_DFF_P_ ", "core_clk", f"carried_next_{bit}", f"carried_{bit}")]

    # Captured partials of every tile
    for index in range(TILES):
        lines += [f"  wire captured_{index};",
                  flop(f"u_combiner.group[{index}]$_DFF_P_ ", "core_clk", f"part_{index}[0]", f"captured_{index}")]

    # SRAMs, with address and data from one register
    lines.append(flop("u_delay_address.address$_DFF_P_ ", "core_clk", "sym_in_data[100]", "address_n"))
    for name in SRAMS:
        lines.append(f"  fakeram7_64x256 \\{name}.u_macro  (.clk(core_clk), .ce_in(enable_{TILES}), .we_in(address_n), "
                     f".addr_in({{{', '.join(['address_n'] * 6)}}}), .wd_in({{{', '.join(['address_n'] * 256)}}}), .rd_out());")

    # Tiles
    for index in range(TILES):
        connections = []
        for _, width, name in tile_ports:
            net = {"clk": "core_clk", "en": f"enable_{index}", "rst_n": "rst_n", "scan_en": "scan_en", "scan_mode": "scan_mode",
                   "total_data": "total", "seed_data": "seed", "part_data": f"part_{index}",
                   "seedraw_data": f"seedraw_{index}"}.get(name, "")
            connections.append(f".{name}({net})")
        lines.append(f"  cpr_tile u_tile{index} ({', '.join(connections)});")

    # Outputs, all from one register, so that every output port has a path
    lines.append(flop("u_output.valid$_DFF_P_ ", "core_clk", "sym_in_valid", "out_n"))
    for direction, width, name in top_ports:
        if direction == "output":
            lines.append(f"  assign {name} = {{{', '.join(['out_n'] * width)}}};")

    if case.get("unknown_cell"):
        lines.append("  cpr_spare_cell u_spare (.A(en), .Y());")
    lines.append("  TAPCELL_ASAP7_75t_L TAP_0 ();")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the small netlists of each case")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    for name, case in CASES.items():
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "cpr_tile.v").write_text("\n".join(tile(case)) + "\n")
        (folder / "cpr_top.v").write_text("\n".join(top(case)) + "\n")
        print(f"generate: wrote {folder}")


if __name__ == "__main__":
    main()
