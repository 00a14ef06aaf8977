#!/usr/bin/env python3
# Netlist with one flop that stores its complement

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import DRIVING_PINS, FLOP, INVERTER, ChainError, Netlist  # noqa: E402


def verilog_name(net):
    """A net as the netlist writes it: plain, a bit of a plain bus, or escaped."""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def reconnect(text, instance, pin, old, new):
    """Move one pin of an instance from net old to net new, exactly once."""
    start = re.search(r"\s" + re.escape(verilog_name(instance).strip()) + r"\s*\(", text)
    if start is None:
        raise ChainError(f"no instance {instance} in the netlist text")
    end = text.index(";", start.end())
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*" + re.escape(verilog_name(old).strip()) + r"\s*\)")
    statement, count = connection.subn(f".{pin}({verilog_name(new)})", text[start.start():end])
    if count != 1:
        raise ChainError(f"{instance} has {count} connections of pin {pin} to {old}")
    return text[:start.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--instance", required=True, help="scan flop, such as u_axi.axi_bready$_DFF_P_")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin not in DRIVING_PINS and net:
                loads.setdefault(netlist.find(net), []).append((name, pin))

    # Check the flop: D from an inverter that drives nothing else, QN into one inverter and the next SI
    try:
        master, pins = netlist.instances[args.instance]
        if not FLOP.match(master):
            raise ChainError(f"{args.instance} is a {master}, not a scan flop")
        driver = netlist.driver(pins["D"])
        if driver is None or driver[1] != "Y" or not INVERTER.match(netlist.instances[driver[0]][0]):
            raise ChainError(f"D of {args.instance} does not come from an inverter")
        if len(loads.get(netlist.find(pins["D"]), [])) != 1:
            raise ChainError(f"the inverter {driver[0]} ahead of D drives other pins too")
        output_loads = loads.get(netlist.find(pins["QN"]), [])
        inverters = [name for name, pin in output_loads if pin == "A" and INVERTER.match(netlist.instances[name][0])]
        if len(inverters) != 1 or len(output_loads) != 2 or not any(pin == "SI" for _, pin in output_loads):
            raise ChainError(f"QN of {args.instance} drives {output_loads}, not one inverter and the next SI")
    except (ChainError, KeyError) as error:
        sys.exit(f"store-complement: {error}")
    before = netlist.instances[driver[0]][1]["A"]
    after = netlist.instances[inverters[0]][1]["Y"]
    moved = loads.get(netlist.find(after), [])
    if netlist.find(after) in netlist.ports:
        sys.exit(f"store-complement: {after} is a port, which can't move to QN")

    # Take D before its inverter and move the loads of the output inverter onto QN
    text = args.netlist.read_text()
    text = reconnect(text, args.instance, "D", pins["D"], before)
    for name, pin in moved:
        text = reconnect(text, name, pin, netlist.instances[name][1][pin], pins["QN"])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"store-complement: {args.instance} takes D from {before} ahead of {driver[0]}, and QN drives the "
          f"{len(moved)} loads of {inverters[0]}, in {args.out}")


if __name__ == "__main__":
    main()
