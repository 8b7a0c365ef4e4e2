#!/usr/bin/env python3
import json
import sys

# Every USB FIFO pin and what its I/O cell must hold. Inputs are taken on the falling edge, outputs and the
# data enable launched on the rising edge.
PINS = {
    "usb_rxf_n": "input",
    "usb_txe_n": "input",
    "usb_rd_n": "output",
    "usb_wr_n": "output",
    "usb_oe_n": "output",
    "usb_siwu_n": "output",
    "usb_data": "bidirectional",
}
IOLOGIC_TYPES = ("SIOLOGIC", "IOLOGIC")


class CheckError(Exception):
    pass


def parameter(cell, name):
    value = cell.get("parameters", {}).get(name)
    return value.strip() if isinstance(value, str) else value


def net_of(cell, port):
    bits = cell.get("connections", {}).get(port, [])
    if len(bits) > 1:
        raise CheckError(f"unparsed connection {port} of {len(bits)} bits")
    return bits[0] if bits else None


def top_module(netlist):
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise CheckError("no module in the netlist")
    tops = [module for module in modules.values() if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) == 1:
        return tops[0]
    if len(modules) == 1:
        return next(iter(modules.values()))
    raise CheckError("cannot tell the top module")


def check_pin(label, role, pad, cells, users, problems):
    def find(port, wanted):
        net = net_of(pad, port)
        if net is None:
            return None
        for cell in cells.values():
            if cell.get("type") in IOLOGIC_TYPES and net_of(cell, wanted) == net:
                return cell
        return None

    if role in ("input", "bidirectional"):
        taken = find("O", "PADDI")
        fabric = [user for user in users.get(net_of(pad, "O"), []) if user[1] != "PADDI"]
        if taken is None or parameter(taken, "FF.INREGMODE") != "FF" or net_of(taken, "INFF") is None:
            problems.append(f"{label}: input not taken by an I/O register")
        elif parameter(taken, "CLKIMUX") != "INV":
            problems.append(f"{label}: input register not on the falling edge")
        if fabric:
            problems.append(f"{label}: pad input also reaches {fabric[0][0]}.{fabric[0][1]} in the fabric")

    if role in ("output", "bidirectional"):
        driver = find("IOLDO", "IOLDO")
        if net_of(pad, "I") is not None or driver is None or parameter(driver, "OUTREG.OUTREGMODE") != "FF":
            problems.append(f"{label}: output not driven by an I/O register")
        elif parameter(driver, "CLKOMUX") != "CLK":
            problems.append(f"{label}: output register not on the rising edge")

    if role == "bidirectional":
        enable = find("IOLTO", "IOLTO")
        if net_of(pad, "T") is not None or enable is None or parameter(enable, "TSREG.OUTREGMODE") != "FF":
            problems.append(f"{label}: output enable not driven by an I/O register")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_usb_io.py PACKED_JSON")
    try:
        with open(sys.argv[1]) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"USB I/O check: cannot read {sys.argv[1]}: {error}")

    problems = []
    try:
        module = top_module(netlist)
        cells = module.get("cells", {})
        ports = module.get("ports", {})
        users = {}
        for name, cell in cells.items():
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "input":
                    for bit in bits:
                        users.setdefault(bit, []).append((name, port))
        pads = {}
        for cell in cells.values():
            if cell.get("type") == "TRELLIS_IO" and net_of(cell, "B") is not None:
                pads[net_of(cell, "B")] = cell

        checked = 0
        for port, role in PINS.items():
            if port not in ports:
                raise CheckError(f"missing port {port}")
            bits = ports[port].get("bits", [])
            for index, bit in enumerate(bits):
                label = port if len(bits) == 1 else f"{port}[{index}]"
                if bit not in pads:
                    raise CheckError(f"no pad cell for {label}")
                check_pin(label, role, pads[bit], cells, users, problems)
                checked += 1
    except CheckError as error:
        sys.exit(f"USB I/O check: {error}")

    for problem in problems:
        print(problem)
    if problems:
        sys.exit(f"USB I/O check: {len(problems)} problems on {checked} pins")
    print(f"USB I/O check: {checked} pins, every one taken or driven by an I/O register")


if __name__ == "__main__":
    main()
