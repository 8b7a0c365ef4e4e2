# Every routed path that starts in one clock domain and ends in another, for scripts/crossing_report.py.
# Run inside nextpnr-ecp5 on a routed netlist: nextpnr-ecp5 ... --json routed.json --run flow/crossing_paths.py,
# with FAP_CROSSING_OUT naming the output file.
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
            })

with open(os.environ.get("FAP_CROSSING_OUT", "crossing_paths.json"), "w") as out:
    json.dump(records, out, indent=0)
print(f"crossing paths: {len(records)} capture pins fed from another domain")
