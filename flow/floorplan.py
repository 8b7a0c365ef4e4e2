# Block RAM floorplan for nextpnr-ecp5 --pre-place. The device has four rows of 52 EBR sites (Y22, Y46, Y70 and
# Y82). Each unit's block RAMs are spread evenly over a stretch of sites of one row, so that the wide buses into
# them do not crowd one place.
import collections
import re

# ROWS, each a list of (first site, last site, unit)
ROWS = {
    22: [(0, 12, r"u_core\.g_client\[2\]\."), (13, 25, r"u_core\.g_client\[7\]\."),
         (26, 38, r"u_core\.g_client\[6\]\."), (39, 51, r"u_core\.g_client\[3\]\.")],
    46: [(0, 12, r"u_core\.g_client\[0\]\."), (13, 25, r"u_core\.g_client\[1\]\."),
         (26, 38, r"u_core\.g_client\[4\]\."), (39, 51, r"u_core\.g_client\[5\]\.")],
    70: [(0, 35, r"u_core\.u_queue_manager\."), (36, 51, r"u_core\.u_trunk_rx\.u_buffer\.")],
    # The hold line sits in the middle of the bottom row, below the read mux and the scheduler.
    82: [(10, 22, r"u_core\.u_uplink\."), (36, 45, r"u_core\.u_trunk_rx\.u_(lookup|read)\."),
         (46, 51, r"u_trace\.")],
}

sites = collections.defaultdict(list)
for bel in ctx.getBels():  # noqa: F821
    if str(ctx.getBelType(bel)) == "DP16KD":  # noqa: F821
        location = ctx.getBelLocation(bel)  # noqa: F821
        sites[location.y].append((location.x, str(bel)))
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

if placed != len(memories):
    raise SystemExit(f"floorplan: {len(memories) - placed} block RAMs have no site")
