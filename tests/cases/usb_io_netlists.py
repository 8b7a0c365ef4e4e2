#!/usr/bin/env python3
import copy
import json
import pathlib

# Small packed netlists in the form that nextpnr-ecp5 writes, for the USB I/O check: one with every USB pin in
# its I/O register, and bad ones with one pin changed each.
HERE = pathlib.Path(__file__).parent
PINS = [("usb_rxf_n", "input"), ("usb_txe_n", "input"), ("usb_rd_n", "output"), ("usb_wr_n", "output"),
        ("usb_oe_n", "output"), ("usb_siwu_n", "output")] + [(f"usb_data[{i}]", "bidirectional") for i in range(8)]
CLOCK, RESET = 2, 3


def good():
    ports, cells, bit = {"usb_data": {"direction": "inout", "bits": []}}, {}, 10
    for name, role in PINS:
        pad, taken, launched, enable, fabric_in, fabric_out, fabric_enable = range(bit, bit + 7)
        bit += 7
        if name.startswith("usb_data"):
            ports["usb_data"]["bits"].append(pad)
        else:
            ports[name] = {"direction": {"input": "input", "output": "output"}[role], "bits": [pad]}
        io = {"type": "TRELLIS_IO", "parameters": {"DIR": {"input": "INPUT", "output": "OUTPUT"}.get(role, "BIDIR")},
              "port_directions": {"B": "inout", "I": "input", "T": "input", "O": "output", "IOLDO": "input",
                                  "IOLTO": "input"},
              "connections": {"B": [pad], "I": [], "T": [], "O": [], "IOLDO": [], "IOLTO": []}}
        logic = {"type": "SIOLOGIC", "parameters": {"MODE": "IREG_OREG", "CLKIMUX": "CLK", "CLKOMUX": "CLK"},
                 "port_directions": {"CLK": "input", "LSR": "input", "PADDI": "input", "INFF": "output",
                                     "TXDATA0": "input", "TSDATA0": "input", "IOLDO": "output", "IOLTO": "output"},
                 "connections": {"CLK": [CLOCK], "LSR": [RESET], "PADDI": [], "INFF": [], "TXDATA0": [],
                                 "TSDATA0": [], "IOLDO": [], "IOLTO": []}}
        if role in ("input", "bidirectional"):
            io["connections"]["O"] = [taken]
            logic["connections"]["PADDI"] = [taken]
            logic["connections"]["INFF"] = [fabric_in]
            logic["parameters"].update({"FF.INREGMODE": "FF", "CLKIMUX": "INV"})
        if role in ("output", "bidirectional"):
            io["parameters"]["DATAMUX_OREG"] = "IOLDO"
            io["connections"]["IOLDO"] = [launched]
            logic["connections"]["IOLDO"] = [launched]
            logic["connections"]["TXDATA0"] = [fabric_out]
            logic["parameters"]["OUTREG.OUTREGMODE"] = "FF"
        if role == "bidirectional":
            io["parameters"]["TRIMUX_TSREG"] = "IOLTO"
            io["connections"]["IOLTO"] = [enable]
            logic["connections"]["IOLTO"] = [enable]
            logic["connections"]["TSDATA0"] = [fabric_enable]
            logic["parameters"]["TSREG.OUTREGMODE"] = "FF"
        cells[f"{name}$tr_io"] = io
        cells[f"{name}$tr_io$IOL"] = logic
    return {"creator": "tests/cases/usb_io_netlists.py",
            "modules": {"fap_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                    "ports": ports, "cells": cells}}}


def write(path, netlist):
    path.write_text(json.dumps(netlist, indent=1, sort_keys=True) + "\n")


netlist = good()
write(HERE / "flow_good" / "usb_io_packed.json", netlist)

# RD# from a slice flop, as before the I/O registers
bad = copy.deepcopy(netlist)
cells = bad["modules"]["fap_top"]["cells"]
cells["usb_rd_n$tr_io"]["connections"]["I"] = cells["usb_rd_n$tr_io"]["connections"]["IOLDO"]
cells["usb_rd_n$tr_io"]["connections"]["IOLDO"] = []
del cells["usb_rd_n$tr_io$IOL"]
write(HERE / "flow_bad" / "usb_io_output_slice.json", bad)

# RXF# taken on the rising edge
bad = copy.deepcopy(netlist)
bad["modules"]["fap_top"]["cells"]["usb_rxf_n$tr_io$IOL"]["parameters"]["CLKIMUX"] = "CLK"
write(HERE / "flow_bad" / "usb_io_input_rising.json", bad)

# Data enable of one pin from the fabric, the others still registered
bad = copy.deepcopy(netlist)
cells = bad["modules"]["fap_top"]["cells"]
cells["usb_data[5]$tr_io"]["connections"]["T"] = [1]
cells["usb_data[5]$tr_io"]["connections"]["IOLTO"] = []
cells["usb_data[5]$tr_io$IOL"]["connections"]["IOLTO"] = []
write(HERE / "flow_bad" / "usb_io_enable_fabric.json", bad)

# TXE# also read straight from the pad by a slice
bad = copy.deepcopy(netlist)
cells = bad["modules"]["fap_top"]["cells"]
cells["slice_reading_txe"] = {"type": "TRELLIS_SLICE", "port_directions": {"M0": "input"},
                              "connections": {"M0": cells["usb_txe_n$tr_io"]["connections"]["O"]}}
write(HERE / "flow_bad" / "usb_io_input_fabric.json", bad)

# A pin missing from the netlist
bad = copy.deepcopy(netlist)
del bad["modules"]["fap_top"]["ports"]["usb_oe_n"]
write(HERE / "flow_bad" / "usb_io_missing_pin.json", bad)
