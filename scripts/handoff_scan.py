"""Scan chains of the top and its tiles, traced in the final databases.

Run as: openroad -python -exit scripts/handoff_scan.py TOP_ODB TILE_ODB OUTPUT_JSON
"""

import json
import re
import sys

import odb

TOP_CHAINS = 9
TILE_CHAINS = 4
TILE_INSTANCE = re.compile(r"^u_tile_\d+_\d+$")


class ChainError(Exception):
    pass


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        raise ChainError(f"{path} holds no block")
    return db, block


def signal_pins(master, io_type):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == io_type]


def is_repeater(inst):
    """A buffer or inverter: one signal input, one signal output, no clock."""
    master = inst.getMaster()
    if master.isBlock():
        return False
    inputs = signal_pins(master, "INPUT")
    outputs = signal_pins(master, "OUTPUT")
    return len(inputs) == 1 and len(outputs) == 1 and master.findMTerm("CLK") is None


def is_scan_flop(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.findMTerm("SI") is not None


def output_net(inst):
    pin = signal_pins(inst.getMaster(), "OUTPUT")[0]
    return inst.findITerm(pin.getName()).getNet()


def input_net(inst):
    pin = signal_pins(inst.getMaster(), "INPUT")[0]
    return inst.findITerm(pin.getName()).getNet()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def port_behind(net, what):
    """The input port that drives a net, through repeaters and clock gates."""
    steps = 0
    while net is not None and steps < 1000:
        steps += 1
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        inst = driver(net)
        if inst is None:
            break
        if is_repeater(inst):
            net = input_net(inst)
        elif inst.findITerm("GCLK") is not None:
            net = inst.findITerm("CLK").getNet()
        else:
            break
    raise ChainError(f"{what} reaches no input port")


def next_stops(net):
    """Scan inputs and scan outputs on a net, through repeaters."""
    stops = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_repeater(inst):
                pending.append(output_net(inst))
            elif pin == "SI" and is_scan_flop(inst):
                stops.append(iterm)
            elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                stops.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                stops.append(bterm)
    return stops


def netlist_name(inst):
    """The name as the Verilog netlist spells it, without the database's escapes."""
    return inst.getName().replace("\\", "")


def flop_output(inst):
    for name in ("QN", "Q"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    raise ChainError(f"{inst.getName()} has no connected Q or QN")


def check_enable(inst):
    enable = inst.findITerm("SE")
    if enable is None or enable.getNet() is None:
        raise ChainError(f"{inst.getName()} has no scan enable")
    port = port_behind(enable.getNet(), f"SE of {inst.getName()}")
    if port != "scan_en":
        raise ChainError(f"SE of {inst.getName()} comes from {port}, not scan_en")


def trace(block, chain, tile_chains=None):
    """Flops of one chain in shift order, and the clock ports that reach them."""
    start = block.findBTerm(f"scan_in[{chain}]")
    end = f"scan_out[{chain}]"
    if start is None or block.findBTerm(end) is None:
        raise ChainError(f"{block.getName()} has no scan_in[{chain}] or {end}")
    flops = []
    seen = set()
    clocks = set()
    net = start.getNet()
    while True:
        stops = next_stops(net)
        last = flops[-1] if flops else start.getName()
        if len(stops) != 1:
            raise ChainError(f"{block.getName()} chain {chain} has {len(stops)} scan loads after {last}")
        stop = stops[0]
        if isinstance(stop, odb.dbBTerm):
            if stop.getName() != end:
                raise ChainError(f"{block.getName()} chain {chain} ends on {stop.getName()}")
            return flops, clocks
        inst = stop.getInst()
        if inst.getMaster().isBlock():
            if tile_chains is None or not TILE_INSTANCE.match(inst.getName()):
                raise ChainError(f"chain {chain} enters {inst.getName()}, which is no tile")
            index = int(re.search(r"\[(\d+)\]", stop.getMTerm().getName()).group(1))
            flops += [f"{netlist_name(inst)}/{name}" for name in tile_chains[index]["flops"]]
            clocks.add(port_behind(inst.findITerm(tile_chains[index]["clock"]).getNet(),
                                   f"{inst.getName()}/{tile_chains[index]['clock']}"))
            if port_behind(inst.findITerm("scan_en").getNet(), f"{inst.getName()}/scan_en") != "scan_en":
                raise ChainError(f"{inst.getName()}/scan_en is not on scan_en")
            net = inst.findITerm(f"scan_out[{index}]").getNet()
        else:
            if inst.getName() in seen:
                raise ChainError(f"{block.getName()} chain {chain} loops at {inst.getName()}")
            seen.add(inst.getName())
            check_enable(inst)
            clocks.add(port_behind(inst.findITerm("CLK").getNet(), f"CLK of {inst.getName()}"))
            flops.append(netlist_name(inst))
            net = flop_output(inst)
        if len(flops) > 1000000:
            raise ChainError(f"chain {chain} does not end")


def chains_of(block, count, tile_chains=None):
    chains = []
    for chain in range(count):
        flops, clocks = trace(block, chain, tile_chains)
        if len(clocks) != 1:
            raise ChainError(f"{block.getName()} chain {chain} runs on clocks {sorted(clocks)}")
        chains.append({"chain": chain, "scan_in": f"scan_in[{chain}]",
                       "scan_out": f"scan_out[{chain}]", "clock": clocks.pop(),
                       "length": len(flops), "flops": flops})
    return chains


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_scan.py TOP_ODB TILE_ODB OUTPUT_JSON")
    top_path, tile_path, output = sys.argv[1:]
    try:
        _, tile = load(tile_path)
        tile_chains = chains_of(tile, TILE_CHAINS)
        _, top = load(top_path)
        top_chains = chains_of(top, TOP_CHAINS, tile_chains)
    except (ChainError, OSError) as error:
        sys.exit(f"handoff_scan: {error}")

    # every scan flop is on a chain
    for block, chains, own in ((tile, tile_chains, lambda name: True),
                               (top, top_chains, lambda name: not TILE_INSTANCE.match(name.split("/")[0]))):
        scan_flops = sum(1 for inst in block.getInsts() if is_scan_flop(inst))
        chained = sum(1 for chain in chains for name in chain["flops"] if own(name))
        if chained != scan_flops:
            sys.exit(f"handoff_scan: {block.getName()} has {scan_flops} scan flops, {chained} on its chains")

    with open(output, "w") as handle:
        json.dump({"generator": "scripts/handoff_scan.py", "design": "cgra_top",
                   "top_database": top_path, "tile_database": tile_path,
                   "chains": top_chains, "tile_chains": tile_chains}, handle, indent=1)
        handle.write("\n")
    for chain in top_chains:
        print(f"chain {chain['chain']}  {chain['scan_in']} -> {chain['scan_out']}  "
              f"{chain['clock']}  {chain['length']} flops")


if __name__ == "__main__":
    main()
