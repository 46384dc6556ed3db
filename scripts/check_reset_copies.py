#!/usr/bin/env python3
"""Reset copy check of the whole-card netlist."""

import argparse
import json
import sys

# Every reset register that a unit keeps for itself, by the name of its output net. Each must be
# the output of a flip-flop of its own; two names on one net mean that synthesis merged them.
SECTORS = range(4)
EXPECTED = (
    ["u_core.u_fc_reset.cdc_hold", "u_core.u_pattern_reset.cdc_hold",
     "u_core.u_system_reset.cdc_hold", "u_core.u_evb_pattern_reset.cdc_hold",
     "u_core.u_evb_fc_reset.cdc_hold", "u_core.u_sram_reset.cdc_hold",
     "u_core.u_mac_reset.cdc_hold", "u_core.u_stack_reset.cdc_hold",
     "u_core.u_bus_reset.cdc_hold", "u_core.u_phy_rx_reset.cdc_hold",
     "u_core.u_sram.core_rst", "u_core.u_sram.port_rst"]
    + [f"u_core.g_link_reset[{s}].u_reset.cdc_hold" for s in SECTORS]
    + [f"u_core.g_sector[{s}].u_sector_reset.cdc_hold" for s in SECTORS]
    + [f"u_core.g_sector[{s}].fitter_rst" for s in SECTORS]
    + [f"u_core.u_sram.g_raw[{s}].raw_rst" for s in SECTORS]
)
FLOP_TYPES = {"TRELLIS_FF"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist of card_top")
    parser.add_argument("--top", default="card_top")
    args = parser.parse_args()

    print(f"check_reset_copies: reading {args.netlist}")
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_reset_copies: FAIL, cannot read the netlist: {error}")
        return 1

    # Map every flip-flop output bit to its cell
    flop_of_bit = {}
    for name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            for bit in cell["connections"].get("Q", []):
                flop_of_bit[bit] = name

    failures = 0
    owner_of_bit = {}
    for expected in EXPECTED:
        net = module["netnames"].get(expected)
        if net is None:
            print(f"check_reset_copies: {expected}: no such net")
            failures += 1
            continue
        bits = set(net["bits"])
        if len(net["bits"]) != 1 or len(bits) != 1:
            print(f"check_reset_copies: {expected}: {len(net['bits'])} bits on {len(bits)} nets, "
                  "expected one register")
            failures += 1
            continue
        bit = net["bits"][0]
        if bit not in flop_of_bit:
            print(f"check_reset_copies: {expected}: not driven by a flip-flop")
            failures += 1
            continue
        if bit in owner_of_bit:
            print(f"check_reset_copies: {expected}: merged with {owner_of_bit[bit]}")
            failures += 1
            continue
        owner_of_bit[bit] = expected

    print(f"check_reset_copies: {len(EXPECTED)} reset registers, {len(owner_of_bit)} kept apart, "
          f"{failures} missing or merged")
    if failures:
        print("check_reset_copies: FAIL")
        return 1
    print("check_reset_copies: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
