# Floorplan for nextpnr-ecp5 --pre-place: every block RAM, and the RGMII transmit reset synchronizers. The device
# has four rows of 52 EBR sites (Y22, Y46, Y70 and Y82). Each unit's block RAMs are spread evenly over a stretch of
# sites of one row, so that the wide buses into them do not crowd one place.
import collections
import re

# ROWS, each a list of (first site, last site, unit)
ROWS = {
    22: [(0, 12, r"u_core\.g_client\[2\]\."), (13, 25, r"u_core\.g_client\[7\]\."),
         (26, 38, r"u_core\.g_client\[6\]\."), (39, 51, r"u_core\.g_client\[3\]\.")],
    46: [(0, 12, r"u_core\.g_client\[0\]\."), (13, 25, r"u_core\.g_client\[1\]\."),
         (26, 38, r"u_core\.g_client\[4\]\."), (39, 51, r"u_core\.g_client\[5\]\.")],
    70: [(0, 35, r"u_core\.u_queue_manager\.(?!u_enqueue|u_data_fetch|u_link_fetch)"),
         (36, 51, r"u_core\.u_trunk_rx\.u_buffer\.")],
    # The hold line sits in the middle of the bottom row, below the read mux and the scheduler. Row 70 is full, so
    # the queue manager's enqueue cycle table, which feeds only the due flags, sits beside it.
    82: [(10, 22, r"u_core\.u_uplink\."), (23, 32, r"u_core\.u_queue_manager\.u_enqueue"),
         (39, 45, r"u_core\.u_trunk_rx\.u_(lookup|read)\."),
         (46, 51, r"u_trace\.")],
}

sites = collections.defaultdict(list)
flop_tiles = collections.defaultdict(list)
for bel in ctx.getBels():  # noqa: F821
    kind = str(ctx.getBelType(bel))  # noqa: F821
    if kind == "DP16KD":
        location = ctx.getBelLocation(bel)  # noqa: F821
        sites[location.y].append((location.x, str(bel)))
    elif kind == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)  # noqa: F821
        flop_tiles[(location.x, location.y)].append((location.z, str(bel)))
for row in sites.values():
    row.sort()

# The cell map's iterator cannot be handed to a comprehension, so a plain loop collects the names.
memories = []
for name, cell in ctx.cells:  # noqa: F821
    if str(cell.type) == "DP16KD":
        memories.append(str(name))
memories.sort()

placed = 0
taken = set()
for y, spans in ROWS.items():
    for first, last, pattern in spans:
        group = [name for name in memories if re.match(pattern, name.replace("\\", ""))]
        if not group:
            raise SystemExit(f"floorplan: no block RAM matches {pattern}")
        width = last - first + 1
        if len(group) > width or last >= len(sites[y]):
            raise SystemExit(f"floorplan: {len(group)} block RAMs of {pattern} do not fit sites {first} to {last} of Y{y}")
        for index, name in enumerate(group):
            site = sites[y][first + index * width // len(group)][1]
            if site in taken:
                raise SystemExit(f"floorplan: site {site} given twice")
            taken.add(site)
            ctx.cells[name].setAttr("BEL", site)  # noqa: F821
        placed += len(group)
        print(f"floorplan: {len(group)} block RAMs of {pattern} on sites {first} to {last} of Y{y}")

# The queue manager's fetch copy of its buffer and links does not fit beside it, so it takes the sites left free,
# those of row Y82 below the queue manager first, from the left, then those of row Y46.
FETCH = r"u_core\.u_queue_manager\.u_(data|link)_fetch"
FETCH_ROWS = (82, 46)

group = [name for name in memories if re.match(FETCH, name.replace("\\", ""))]
free = [site for y in FETCH_ROWS for _, site in sites[y] if site not in taken]
if not group:
    raise SystemExit(f"floorplan: no block RAM matches {FETCH}")
if len(group) > len(free):
    raise SystemExit(f"floorplan: {len(group)} block RAMs of {FETCH} for {len(free)} free sites")
for name, site in zip(group, free):
    taken.add(site)
    ctx.cells[name].setAttr("BEL", site)  # noqa: F821
placed += len(group)
print(f"floorplan: {len(group)} block RAMs of {FETCH} on free sites from {free[0]} to {free[len(group) - 1]}")

if placed != len(memories):
    raise SystemExit(f"floorplan: {len(memories) - placed} block RAMs have no site")

# TRANSMIT RESET SYNCHRONIZERS
# Each RGMII bridge's three transmit reset flops go to the logic tile nearest its TXD0 pin. They load nothing but
# each other and, from the last one, the bridge's reset pins, while all eight take the same reset request from the
# clock unit; left to the placer, the first two stayed next to that request in the middle of the device and the
# hop to the third crossed it in one 125 MHz cycle (run 09).
flops = collections.defaultdict(list)
pins = {}
for name, cell in ctx.cells:  # noqa: F821
    text = str(name).replace("\\", "")
    match = re.match(r"g_rgmii\[(\d)\]\.u_bridge\.tx_reset", text)
    if match and str(cell.type) == "TRELLIS_FF":
        flops[int(match.group(1))].append(str(name))
    match = re.match(r"rgmii_txd\[(\d+)\]\$tr_io$", text)
    if match and int(match.group(1)) % 4 == 0:
        pins[int(match.group(1)) // 4] = cell.attrs["BEL"]

used_tiles = set()
for port in range(8):
    if len(flops[port]) != 3 or port not in pins:
        raise SystemExit(f"floorplan: RGMII port {port} has {len(flops[port])} transmit reset flops and "
                         f"{'a' if port in pins else 'no'} TXD0 pin")
    pin_x, pin_y = (int(part[1:]) for part in pins[port].split("/")[:2])
    tile = min((abs(x - pin_x) + abs(y - pin_y), (x, y)) for (x, y) in flop_tiles if (x, y) not in used_tiles)[1]
    used_tiles.add(tile)
    bels = [bel for _, bel in sorted(flop_tiles[tile])][:3]
    for name, bel in zip(sorted(flops[port]), bels):
        ctx.cells[name].setAttr("BEL", bel)  # noqa: F821
    print(f"floorplan: transmit reset flops of RGMII port {port} at {bels[0].rsplit('/', 1)[0]}, pin {pins[port]}")

# HYPERRAM CK ENABLE
# The CK enable flop on the falling edge of hram_clk90 and the inverter for CK# feed the ODDR cells of the CK pads
# half a cycle later (5 ns). With the CK delay cells in the pads the placer left them mid-device, 7 ns away, so they
# go to the logic tile nearest the CK pad.
enable_flop = enable_inverter = ck_pin = None
for name, cell in ctx.cells:  # noqa: F821
    text = str(name).replace("\\", "")
    if text == "u_hyperram_io.ck_enable_late_TRELLIS_FF_Q" and str(cell.type) == "TRELLIS_FF":
        enable_flop = str(name)
    if text.startswith("u_hyperram_io.u_ck_n_D0_LUT4") and str(cell.type) == "TRELLIS_COMB":
        enable_inverter = str(name)
    if text == "hram_ck$tr_io":
        ck_pin = cell.attrs["BEL"]
if enable_flop is None or enable_inverter is None or ck_pin is None:
    raise SystemExit(f"floorplan: CK enable flop {enable_flop}, inverter {enable_inverter}, CK pin {ck_pin}")

comb_tiles = collections.defaultdict(list)
for bel in ctx.getBels():  # noqa: F821
    if str(ctx.getBelType(bel)) == "TRELLIS_COMB":  # noqa: F821
        location = ctx.getBelLocation(bel)  # noqa: F821
        comb_tiles[(location.x, location.y)].append((location.z, str(bel)))
pin_x, pin_y = (int(part[1:]) for part in ck_pin.split("/")[:2])
tile = min((abs(x - pin_x) + abs(y - pin_y), (x, y)) for (x, y) in flop_tiles
           if (x, y) not in used_tiles and (x, y) in comb_tiles)[1]
ctx.cells[enable_flop].setAttr("BEL", sorted(flop_tiles[tile])[0][1])  # noqa: F821
ctx.cells[enable_inverter].setAttr("BEL", sorted(comb_tiles[tile])[-1][1])  # noqa: F821
print(f"floorplan: HyperRAM CK enable at X{tile[0]}/Y{tile[1]}, pin {ck_pin}")
