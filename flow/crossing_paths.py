# Every routed path that starts in one clock domain and ends in another, for scripts/crossing_report.py.
# Run inside nextpnr-ecp5 on a routed netlist: nextpnr-ecp5 ... --json routed.json --run flow/crossing_paths.py,
# with FAP_CROSSING_OUT naming the output file. A packed netlist gives the same records without wire delays.
import collections
import json
import os
import re
import sys

sys.setrecursionlimit(200000)

# Speed grade 7, slowest corner of the Trellis timing database (SLOGICB)
LUT_NS = 0.208
CLOCK_TO_Q_NS = 0.460
CARRY_NS = 0.208


def pairs(mapping):
    for item in mapping:
        yield (item.first, item.second) if hasattr(item, "first") else item


def domain_name(net, inverted=False):
    name = re.sub(r"^\$glbnet\$", "", net.name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return ("negedge " if inverted else "posedge ") + name


cells = dict(pairs(ctx.cells))
cell_ports = {name: dict(pairs(cell.ports)) for name, cell in cells.items()}
cell_params = {name: dict(pairs(cell.params)) for name, cell in cells.items()}


route_memo = {}


def route_ns(net, cell_name, port):
    if net.name not in route_memo:
        delays = {}
        for user in net.users:
            if user.cell is not None:
                delays[(user.cell.name, user.port)] = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        route_memo[net.name] = delays
    return route_memo[net.name].get((cell_name, port), 0.0)


def clock_of(cell_name, port):
    """Domain that launches or captures `port` of a sequential cell, or None for a combinational port."""
    cell = cells[cell_name]
    ports = cell_ports[cell_name]
    params = cell_params[cell_name]
    kind = cell.type
    if kind == "TRELLIS_FF":
        if port in ("Q", "DI", "M", "CE", "LSR"):
            return domain_name(ports["CLK"].net, params.get("CLKMUX") == "INV")
    elif kind == "DP16KD":
        side = "A" if re.match(r"(DOA|DIA|ADA|CEA|OCEA|WEA|CSA|RSTA)", port) else "B"
        clock = ports.get("CLK" + side)
        if clock is not None and clock.net is not None:
            return domain_name(clock.net)
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        if re.match(r"(TXDATA|RXDATA|TSDATA|IOLTO|INFF)", port) and ports["CLK"].net is not None:
            inverted = any(value == "INV" for key, value in params.items() if "CLK" in key)
            return domain_name(ports["CLK"].net, inverted)
    elif kind == "TRELLIS_COMB" and params.get("MODE") == "DPRAM":
        if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            return domain_name(ports["WCK"].net, params.get("WCKMUX") == "INV")
    return None


# ARRIVAL AT EACH NET
# Map of source domain to the latest arrival in ns, over every path through combinational cells.
arrival_memo = {}


def merge(into, source, extra):
    for domain, (delay, origin) in source.items():
        if domain not in into or into[domain][0] < delay + extra:
            into[domain] = (delay + extra, origin)


def arrival(net):
    if net is None:
        return {}
    if net.name in arrival_memo:
        return arrival_memo[net.name]
    arrival_memo[net.name] = {}
    result = {}
    driver = net.driver
    if driver.cell is not None:
        name = driver.cell.name
        kind = driver.cell.type
        params = cell_params[name]
        ports = cell_ports[name]
        launch = clock_of(name, driver.port)
        if launch is not None:
            result[launch] = (CLOCK_TO_Q_NS, name)
        elif kind == "TRELLIS_COMB" and params.get("MODE") == "DPRAM":
            # Stored data launched by the write clock, read combinationally
            result[domain_name(ports["WCK"].net)] = (CLOCK_TO_Q_NS + LUT_NS, name)
            for port in ("A", "B", "C", "D"):
                if port in ports and ports[port].net is not None:
                    merge(result, arrival(ports[port].net), route_ns(ports[port].net, name, port) + LUT_NS)
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            step = CARRY_NS if params.get("MODE") == "CCU2" else LUT_NS
            for port, info in ports.items():
                if info.net is None or port in ("F", "FCO", "OFX", "Q") or port.startswith(("WDO", "WADO")):
                    continue
                merge(result, arrival(info.net), route_ns(info.net, name, port) + step)
        elif kind == "TRELLIS_IO" or kind in ("IOLOGIC", "SIOLOGIC"):
            result["<async>"] = (0.0, name)
    arrival_memo[net.name] = result
    return result


def from_flop(driver, origin):
    """The net comes straight from the launching flop, or through a LUT of that one input (an inverter)."""
    if driver.name == origin:
        return driver.type == "TRELLIS_FF"
    if driver.type != "TRELLIS_COMB" or cell_params[driver.name].get("MODE") not in (None, "LOGIC"):
        return False
    inputs = [info.net for key, info in cell_ports[driver.name].items()
              if key in ("A", "B", "C", "D") and info.net is not None]
    return len(inputs) == 1 and inputs[0].driver.cell is not None and inputs[0].driver.cell.name == origin \
        and cells[origin].type == "TRELLIS_FF"


# HOLD EVIDENCE
# A payload passes only where the netlist shows what holds it still while it crosses, in one of two forms.
# A crossing FIFO is LUT RAM written on the launch clock under a Gray pointer synchronized from the capture clock and
# read at an address whose registers advance under a pointer synchronized from the launch clock, each pointer moving
# on the synchronized copy of the other. A handshake register changes together with a flag that a synchronizer
# brings to the capture clock, the flag's answer comes back through a synchronizer, and the capture takes its update
# from the flag's synchronizer. A synchronizer is two always enabled flops of one clock, the first fed straight from
# a flop of another clock and feeding only the second. A Gray pointer is two or more synchronizers whose source flops
# share a clock enable. The register crossing of the trunk receive unit answers three link registers after its
# request synchronizer and takes the request one register after it, which sets the depths searched.
HOLD_REGISTERS = 3
CAPTURE_REGISTERS = 1
CLOCK_PORTS = ("CLK", "WCK", "CLKA", "CLKB", "ECLK", "SCLK")
RESET_PORTS = ("LSR", "RSTA", "RSTB")
CONSTANT_NETS = ("$PACKER_VCC_NET", "$PACKER_GND_NET")


def clock_net(domain):
    return domain.split()[-1]


def input_nets(name):
    return [info.net for port, info in cell_ports[name].items()
            if info.net is not None and info.net.name not in CONSTANT_NETS and str(info.type).endswith("PORT_IN")
            and port not in CLOCK_PORTS + RESET_PORTS]


def passed_nets(name):
    """Input nets that a combinational cell, or the read port of LUT RAM, passes to its output."""
    kind, params = cells[name].type, cell_params[name]
    if kind == "TRELLIS_COMB" and params.get("MODE") == "DPRAM":
        return [cell_ports[name][port].net for port in ("A", "B", "C", "D") if port in cell_ports[name]
                and cell_ports[name][port].net is not None and cell_ports[name][port].net.name not in CONSTANT_NETS]
    if kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        return input_nets(name)
    return []


def capture_inputs(sink):
    if cells[sink].type == "TRELLIS_COMB" and cell_params[sink].get("MODE") == "DPRAM":
        return [info.net for port, info in cell_ports[sink].items()
                if info.net is not None and port.startswith(("WD", "WAD", "WRE"))]
    return input_nets(sink)


def flop_domain(name):
    return clock_of(name, "Q") if cells[name].type == "TRELLIS_FF" else None


def flop_data(name):
    ports = cell_ports[name]
    for port in ("M", "DI"):
        if port in ports and ports[port].net is not None:
            return ports[port].net
    return None


def always_enabled(name):
    enable = cell_ports[name].get("CE")
    return cell_params[name].get("CEMUX", "").strip() != "CE" or enable is None or enable.net is None


def straight_flop(net):
    """The flop that drives net directly or through a LUT of that one input."""
    if net is None or net.driver.cell is None:
        return None
    driver = net.driver.cell
    if driver.type == "TRELLIS_FF":
        return driver.name
    if driver.type != "TRELLIS_COMB" or cell_params[driver.name].get("MODE") not in (None, "LOGIC"):
        return None
    inputs = [info.net for key, info in cell_ports[driver.name].items()
              if key in ("A", "B", "C", "D") and info.net is not None]
    if len(inputs) == 1 and inputs[0].driver.cell is not None and inputs[0].driver.cell.type == "TRELLIS_FF":
        return inputs[0].driver.cell.name
    return None


synchronizer_memo = {}


def synchronizer_source(name):
    """The flop of another clock that a flop brings in as the second of two flops, the first feeding nothing else."""
    if name in synchronizer_memo:
        return synchronizer_memo[name]
    result = None
    if cells[name].type == "TRELLIS_FF" and always_enabled(name):
        first = straight_flop(flop_data(name))
        if first is not None and first != name and always_enabled(first) and flop_domain(first) == flop_domain(name):
            first_q = cell_ports[first]["Q"].net
            source = straight_flop(flop_data(first))
            if first_q is not None and len(list(first_q.users)) == 1 and source is not None and \
                    clock_net(flop_domain(source)) != clock_net(flop_domain(name)):
                result = source
    synchronizer_memo[name] = result
    return result


behind_memo = {}


def synchronizers_behind(net, clock, source_clock, registers):
    """Synchronizers on clock from source_clock whose output reaches net through logic and at most `registers`
    further registers of clock."""
    if net is None or net.driver.cell is None:
        return frozenset()
    key = (net.name, clock, source_clock, registers)
    if key in behind_memo:
        return behind_memo[key]
    behind_memo[key] = frozenset()
    name = net.driver.cell.name
    found = set()
    if cells[name].type == "TRELLIS_FF":
        if clock_net(flop_domain(name)) == clock:
            source = synchronizer_source(name)
            if source is not None and clock_net(flop_domain(source)) == source_clock:
                found.add(name)
            elif registers > 0:
                for data in input_nets(name):
                    found |= synchronizers_behind(data, clock, source_clock, registers - 1)
    else:
        for data in passed_nets(name):
            found |= synchronizers_behind(data, clock, source_clock, registers)
    behind_memo[key] = frozenset(found)
    return behind_memo[key]


def synchronizer_depths(nets, clock, source_clock, limit):
    depths = {}
    for registers in range(limit + 1):
        for net in nets:
            for synchronizer in synchronizers_behind(net, clock, source_clock, registers):
                depths.setdefault(synchronizer, registers)
    return depths


cone_memo = {}


def logic_cone(name):
    """Nets that reach the inputs of a cell through logic alone, up to the registers that drive them."""
    if name not in cone_memo:
        seen, pending = {}, list(input_nets(name))
        while pending:
            net = pending.pop()
            if net.name in seen or net.driver.cell is None:
                continue
            seen[net.name] = net
            if cells[net.driver.cell.name].type != "TRELLIS_FF":
                pending.extend(passed_nets(net.driver.cell.name))
        cone_memo[name] = seen
    return cone_memo[name]


def updated_from(flop, synchronizers):
    """The flop's next value depends, through logic alone, on one of the synchronizers."""
    return any(net.driver.cell.name in synchronizers for net in logic_cone(flop).values())


def closes_loop(launch_side, capture_side):
    """The flop that feeds each synchronizer is updated from the other one, as in a four-phase handshake."""
    return updated_from(synchronizer_source(capture_side), {launch_side}) and \
        updated_from(synchronizer_source(launch_side), {capture_side})


def source_enable(synchronizer):
    enable = cell_ports[synchronizer_source(synchronizer)].get("CE")
    return enable.net.name if enable is not None and enable.net is not None else None


pointer_bits = collections.Counter(
    (flop_domain(name), source_enable(name)) for name in cells
    if cells[name].type == "TRELLIS_FF" and synchronizer_source(name) is not None and source_enable(name) is not None)


def pointer_bit(synchronizer):
    """One of several synchronizers on a clock whose source flops share one clock enable, as a Gray pointer is."""
    return source_enable(synchronizer) is not None and \
        pointer_bits[(flop_domain(synchronizer), source_enable(synchronizer))] > 1


def pointer_groups(depths):
    groups = {}
    for synchronizer in depths:
        if pointer_bit(synchronizer):
            groups.setdefault(source_enable(synchronizer), set()).add(synchronizer)
    return [frozenset(group) for group in groups.values()]


def updated_together(payload, flag, synchronizer):
    """The payload register and the flag it travels with change under one condition: the payload's enable feeds
    the flag, or both depend on a register other than the flag and its synchronizer."""
    enable = cell_ports[payload].get("CE")
    if enable is not None and enable.net is not None and enable.net.name in logic_cone(flag):
        return True
    shared = set(logic_cone(payload)) & set(logic_cone(flag))
    return any(cells[logic_cone(flag)[name].driver.cell.name].type == "TRELLIS_FF" and
               logic_cone(flag)[name].driver.cell.name not in (flag, synchronizer) for name in shared)


launcher_memo = {}


def launchers(net, domain):
    """Every cell of domain whose launch reaches net through combinational cells."""
    if net is None or net.driver.cell is None or domain not in arrival(net):
        return frozenset()
    key = (net.name, domain)
    if key in launcher_memo:
        return launcher_memo[key]
    launcher_memo[key] = frozenset()
    name = net.driver.cell.name
    kind, params = cells[name].type, cell_params[name]
    found = set()
    launch = clock_of(name, net.driver.port)
    if launch is not None:
        if launch == domain:
            found.add(name)
    else:
        written = kind == "TRELLIS_COMB" and params.get("MODE") == "DPRAM"
        if written and domain_name(cell_ports[name]["WCK"].net) == domain:
            found.add(name)
        elif kind == "TRELLIS_IO" or kind in ("IOLOGIC", "SIOLOGIC"):
            found.add(name)
        for data in passed_nets(name):
            found |= launchers(data, domain)
    launcher_memo[key] = frozenset(found)
    return launcher_memo[key]


def fifo_evidence(memory, launch, capture):
    ports, params = cell_ports[memory], cell_params[memory]
    if cells[memory].type != "TRELLIS_COMB" or params.get("MODE") != "DPRAM" or ports.get("WRE") is None:
        return None
    if clock_net(domain_name(ports["WCK"].net)) != launch:
        return None
    address = passed_nets(memory)
    if not address or any(net.driver.cell is None or net.driver.cell.type != "TRELLIS_FF" or
                           clock_net(flop_domain(net.driver.cell.name)) != capture for net in address):
        return None
    pointer = sorted({net.driver.cell.name for net in address})

    # The write waits for the read pointer, the read address advances on the write pointer, and each pointer
    # moves on the synchronized copy of the other.
    write_groups = pointer_groups(synchronizer_depths([ports["WRE"].net], launch, capture, HOLD_REGISTERS))
    read_groups = None
    for flop in pointer:
        groups = set(pointer_groups(synchronizer_depths(input_nets(flop), capture, launch, CAPTURE_REGISTERS)))
        read_groups = groups if read_groups is None else read_groups & groups
    for write_group in write_groups:
        for read_group in sorted(read_groups, key=sorted):
            if all(updated_from(synchronizer_source(bit), write_group) for bit in read_group) and \
                    all(updated_from(synchronizer_source(bit), read_group) for bit in write_group):
                return {"kind": "fifo", "launch_clock": launch, "capture_clock": capture, "memory": memory,
                        "write_synchronizer": sorted(write_group), "read_pointer": pointer,
                        "read_synchronizer": sorted(read_group)}
    return None


def handshake_evidence(source, sink, launch, capture):
    if cells[source].type != "TRELLIS_FF":
        return None
    held = synchronizer_depths(input_nets(source), launch, capture, HOLD_REGISTERS)
    taken = synchronizer_depths(capture_inputs(sink), capture, launch, CAPTURE_REGISTERS)
    found = []
    for capture_side, taken_registers in taken.items():
        for launch_side, held_registers in held.items():
            if pointer_bit(capture_side) or pointer_bit(launch_side) or not closes_loop(launch_side, capture_side):
                continue
            if updated_together(source, synchronizer_source(capture_side), launch_side):
                found.append((held_registers + taken_registers, launch_side, held_registers, capture_side,
                              taken_registers))
    if not found:
        return None
    _, launch_side, held_registers, capture_side, taken_registers = min(found)
    return {"kind": "handshake", "launch_clock": launch, "capture_clock": capture,
            "launch_synchronizer": launch_side, "launch_registers": held_registers,
            "capture_synchronizer": capture_side, "capture_registers": taken_registers}


def hold_evidence(net, sink, launch_domain, capture_domain, worst):
    """Evidence for the worst launching cell, and the first launching cell that has none."""
    launch, capture = clock_net(launch_domain), clock_net(capture_domain)
    evidence, unheld = None, None
    for source in sorted(launchers(net, launch_domain)):
        found = fifo_evidence(source, launch, capture) or handshake_evidence(source, sink, launch, capture)
        if found is None:
            unheld = unheld or source
        elif source == worst or evidence is None:
            evidence = found
    return (None if unheld else evidence), unheld


# CAPTURE POINTS
records = []
for name, cell in cells.items():
    for port, info in cell_ports[name].items():
        net = info.net
        if net is None or net.driver.cell is None or (net.driver.cell.name == name and net.driver.port == port):
            continue
        capture = clock_of(name, port)
        if capture is None:
            continue
        sources = arrival(net)
        hop = route_ns(net, name, port)
        q_net = cell_ports[name].get("Q")
        driver = net.driver.cell
        # A reset synchronizer stage takes a constant or the stage before it, which shares its reset.
        chain = False
        if port == "LSR":
            data = cell_ports[name].get("M") or cell_ports[name].get("DI")
            data_net = data.net if data is not None else None
            if data_net is None or data_net.driver.cell is None or data_net.name in ("$PACKER_VCC_NET", "$PACKER_GND_NET"):
                chain = True
            elif data_net.driver.cell.type == "TRELLIS_FF":
                before = cell_ports[data_net.driver.cell.name].get("LSR")
                chain = before is not None and before.net is not None and before.net.name == net.name
            elif data_net.driver.cell.type == "TRELLIS_COMB" and not any(
                    info.net is not None for key, info in cell_ports[data_net.driver.cell.name].items()
                    if key in ("A", "B", "C", "D")):
                chain = True
        for launch, (delay, origin) in sources.items():
            if launch.split()[-1] == capture.split()[-1]:
                continue
            held_by, unheld = None, None
            if launch != "<async>" and port not in RESET_PORTS:
                held_by, unheld = hold_evidence(net, name, launch, capture, origin)
            records.append({
                "from": launch,
                "to": capture,
                "sink_cell": name,
                "sink_port": port,
                "sink_net": q_net.net.name if q_net is not None and q_net.net is not None else net.name,
                "data_net": net.name,
                "source_cell": origin,
                "delay_ns": round(delay + hop, 3),
                "last_hop_ns": round(hop, 3),
                "from_flop": from_flop(driver, origin),
                "source_pad": cells[origin].type == "TRELLIS_IO",
                "reset_chain": chain,
                "held_by": held_by,
                "unheld_source": unheld,
            })

with open(os.environ.get("FAP_CROSSING_OUT", "crossing_paths.json"), "w") as out:
    json.dump(records, out, indent=0)
print(f"crossing paths: {len(records)} capture pins fed from another domain")
