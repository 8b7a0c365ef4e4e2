# Prints the routed delay of every arc that the I/O timing budgets take from this design.
def arcs():
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        for user in net.users:
            yield net, net.driver.cell, user, ctx.getNetinfoRouteDelay(net, user)

figures = {}
for net, driver, user, delay in arcs():
    if driver.type == "TRELLIS_IO" and user.cell.type == "DCCA":
        figures["pad_to_dcc"] = delay
    elif driver.type == "DCCA":
        figures["primary_network"] = max(figures.get("primary_network", 0), delay)
    elif driver.type == "TRELLIS_IO" and user.port == "PADDI":
        figures["pad_to_iologic"] = max(figures.get("pad_to_iologic", 0), delay)
    elif driver.type == "TRELLIS_IO" and user.cell.type == "TRELLIS_FF":
        figures["pad_to_slice"] = delay
    elif driver.type == "TRELLIS_FF" and user.cell.type == "TRELLIS_IO":
        figures["slice_to_pad"] = delay

for name in sorted(figures):
    print(f"PROBE {name} {figures[name]}")
