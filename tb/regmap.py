# Register addresses and record layouts as the interface description and the unit register tables give them.
# Units whose table is not yet written (global, trunk LVDS, trace) follow their RTL. Offsets are set here and
# nowhere else in the testbench.

CLASS_CODE = {"fronthaul": 0, "midhaul": 1, "backhaul": 2}

# GLOBAL
ID = 0x0000
SCRATCH = 0x0004
RESET_CONTROL = 0x0008
ACCESS_TIMEOUT = 0x0018     # [15:0] register phases
LATE_ANSWERS = 0x001C
HOST_TIMEOUTS = 0x0020


# CLIENT PORT p
def client(port, offset):
    return 0x1000 + 0x100 * port + offset


CLIENT_CONTROL = 0x000      # [0] enable
CLIENT_CLASS = 0x004        # [1:0] class
CLIENT_STATUS = 0x008       # [1] quiet
CLIENT_ECC_INJECT = 0x00C   # ingress buffer, layout as ecc_inject()
CLIENT_DESC_INJECT = 0x04C  # descriptor queue, layout as ecc_inject()
CLIENT_DESC_CORRECTED = 0x044
CLIENT_DESC_UNCORRECTABLE = 0x048
CLIENT_COUNTERS = {
    "frames": 0x010,
    "fcs_error": 0x018,
    "runt": 0x01C,
    "oversize": 0x020,
    "client_error": 0x024,
    "framing_error": 0x028,
    "class_refused": 0x02C,
    "buffer_full": 0x030,
    "disabled": 0x034,
    "flushes": 0x038,
    "desc_uncorrectable": CLIENT_DESC_UNCORRECTABLE,
}

# Reason r of a client port's drop record is the counter at offset 0x018 + 4 r
CLIENT_DROP_REASONS = tuple(name for name, offset in sorted(CLIENT_COUNTERS.items(), key=lambda item: item[1])
                            if offset >= 0x018)

# UPLINK
UPLINK = 0x2000
UPLINK_COUNTERS = {"fronthaul_frames": 0x010, "backhaul_frames": 0x014, "stomped": 0x020, "calendar_overflow": 0x02C}
UPLINK_HOLD_INJECT = 0x030
UPLINK_HOLD_CORRECTED = 0x024
UPLINK_HOLD_UNCORRECTABLE = 0x028
UPLINK_CAL_INJECT = 0x034           # calendar queue, layout as ecc_inject()
UPLINK_CAL_CORRECTED = 0x038
UPLINK_CAL_UNCORRECTABLE = 0x03C
UPLINK_READ_CORRECTED = 0x040       # + 8 p, ingress buffer of port p
UPLINK_READ_UNCORRECTABLE = 0x044   # + 8 p
UPLINK_MIDHAUL_BOUND = 0x080        # [15:0] cycles, stamp to egress
UPLINK_MIDHAUL_COUNTERS = {"mh_frames": 0x090, "mh_cuts": 0x094, "yields": 0x098, "forced_idle": 0x09C}
UPLINK_MH_LATE = 0x0A0              # + 4 p
UPLINK_SPLITS = 0x0C0               # + 4 p

# QUEUE MANAGER
QM = 0x3000
QM_STATUS = 0x000           # [0] ready
QM_FREE_WORDS = 0x004       # [11:0] free words not reserved for a frame
QM_AGE_LIMIT = 0x008        # [19:0] cycles
QM_ECC_INJECT = 0x00C       # shared buffer, layout as ecc_inject()
QM_CAP = 0x010              # + 4 q, words
QM_CORRECTED = 0x058
QM_UNCORRECTABLE = 0x05C
QM_LINK_CORRECTED = 0x060
QM_LINK_UNCORRECTABLE = 0x064
QM_RING_CORRECTED = 0x068
QM_RING_UNCORRECTABLE = 0x06C
QM_LINK_INJECT = 0x070      # [2] read-out copy, otherwise as ecc_inject()
QM_RING_INJECT = 0x074
QM_MIDHAUL_RESERVE = 0x078  # [11:0] words
QM_MIDHAUL_AGE_LIMIT = 0x07C  # [19:0] cycles
QM_MIDHAUL_YIELD = 0x080    # [9:0] cycles
QM_MIDHAUL_STATUS = 0x084   # [7:0] queue_idle, [15:8] midhaul queues, [27:16] words allocated to midhaul
QM_SPLIT_WAIT = 0x088       # [11:0] cycles, BACKHAUL_SPLIT_WAIT
QM_DROP = 0x100             # + 0x10 p + 4 r
QM_DROP_REASONS = ("cap", "full", "unplaceable", "uncorrectable")

# TRUNK RECEIVE AND DOWNLINK
TRUNK_RX = 0x4000
POOL_STATUS = 0x000         # [7:0] pages not in use, [15:8] shared pool, [23:16] pages charged to the shared pool
MIDHAUL_GUARD = 0x008       # [7:0] pages
DOWNLINK_PAGES = 128
DEST_ADDRESS_HIGH = 0x010   # [15:0] destination address bytes 0 and 1, byte 0 in [15:8]
DEST_ADDRESS_LOW = 0x014    # [31:0] bytes 2 to 5, byte 2 in [31:24]
DEST_PORT = 0x018           # [2:0] port, [8] valid
DEST_COMMAND = 0x01C        # [4:0] entry, [8] write the staged entry
TRUNK_RX_ECC_INJECT = 0x020  # downlink buffer, layout as ecc_inject()
TRUNK_RX_TABLE_INJECT = 0x024  # destination CAM slices, read side, layout as ecc_inject()
TRUNK_RX_TABLE_CHECK = 0x128   # lookups that read a slice word with bad parity
TRUNK_RX_TABLE_REPAIR = 0x12C  # repairs of the words of such a lookup
BACKHAUL_CAP = 0x040        # + 4 p
TABLE_ENTRIES = 32
TRUNK_RX_COUNTERS = {
    "frames": 0x100,
    "forwarded": 0x104,
    "fcs_error": 0x108,
    "error": 0x10C,
    "runt": 0x110,
    "oversize": 0x114,
    "miss": 0x118,
    "abort": 0x11C,
}
TRUNK_RX_KIND3_COUNTERS = {"kind3_frames": 0x130, "kind3_abort": 0x134, "kind3_orphan": 0x138}
DOWNLINK_NO_ROOM = 0x208    # + 16 p


def table_writes(index, mac, port, valid=True):
    return [(TRUNK_RX + DEST_ADDRESS_HIGH, int.from_bytes(mac[0:2], "big")),
            (TRUNK_RX + DEST_ADDRESS_LOW, int.from_bytes(mac[2:6], "big")),
            (TRUNK_RX + DEST_PORT, (int(valid) << 8) | port),
            (TRUNK_RX + DEST_COMMAND, (1 << 8) | index)]


# TRUNK LVDS
LVDS_TX = 0x5000
LVDS_TX_WORDS_LOST = 0x008
LVDS_RX = 0x6000
LVDS_RX_STATUS = 0x000      # [0] link up
LVDS_RX_COUNTERS = {"check_failures": 0x014, "idles_dropped": 0x01C, "retrains": 0x020}

# TRACE
TRACE = 0x7000
TRACE_CONTROL = 0x000       # [0] capture enable, a rising write restarts the ring at record 0
TRACE_WRITE_POINTER = 0x004  # [19:0] next record of the ring
TRACE_STATUS = 0x008        # [1] HyperRAM configured, calibrated and ready
TRACE_DROPPED = 0x00C
TRACE_CALIBRATION = 0x018    # [6:0] tap, [14:8] first, [22:16] last, [24] running, [25] failed, [26] CK delayed


# RGMII BRIDGE p
def rgmii(port, offset):
    return 0x8000 + 0x100 * port + offset


RGMII_COUNTERS = {"preamble_error": 0x018, "rx_overflow": 0x01C, "down_drop": 0x020, "tx_underrun": 0x02C}

# PHY MANAGEMENT
MDIO = 0x9000
MDIO_COMMAND = 0x000        # [31:16] write data, [10] write, [9:5] PHY, [4:0] register
MDIO_RESULT = 0x004         # [16] no answer, [15:0] data; waits for a frame in progress
MDIO_STATUS = 0x008         # [16] no answer, [0] busy


def phy_address(port):
    return port + 1


def mdio_command(phy, register, data=None):
    """COMMAND value of a read, or of a write with data."""
    value = (phy << 5) | register
    if data is not None:
        value |= (1 << 10) | (data << 16)
    return value


# ECC INJECTION
# Positions 0 to 3 lie in code 0 and 4 to 7 in code 1, so two of one code make an uncorrectable word. The
# descriptor queue, the links and the rings have one code each.
ECC_POSITIONS = (0, 134, 270, 278, 135, 265, 279, 287)


def ecc_inject(first, second=None, position=0, select=0):
    """Value that arms one flip, or two with second, for word `position` of the next frame written into a
    buffer, or for access `position` after the arming write of a table; select is bit 2."""
    value = 1 | (first << 4) | (position << 12) | (select << 2)
    if second is not None:
        value |= 2 | (second << 8)
    return value


# Settings a test case may name in its "registers" entry
NAMED = {"qm_age_limit": QM + QM_AGE_LIMIT, "qm_ecc_inject": QM + QM_ECC_INJECT,
         "hold_inject": UPLINK + UPLINK_HOLD_INJECT, "downlink_ecc_inject": TRUNK_RX + TRUNK_RX_ECC_INJECT,
         "midhaul_bound": UPLINK + UPLINK_MIDHAUL_BOUND, "qm_midhaul_reserve": QM + QM_MIDHAUL_RESERVE,
         "qm_midhaul_age_limit": QM + QM_MIDHAUL_AGE_LIMIT, "qm_midhaul_yield": QM + QM_MIDHAUL_YIELD,
         "midhaul_guard": TRUNK_RX + MIDHAUL_GUARD, "qm_split_wait": QM + QM_SPLIT_WAIT}
for _port in range(8):
    NAMED[f"qm_cap{_port}"] = QM + QM_CAP + 4 * _port
    NAMED[f"backhaul_cap{_port}"] = TRUNK_RX + BACKHAUL_CAP + 4 * _port
    NAMED[f"client_ecc_inject{_port}"] = client(_port, CLIENT_ECC_INJECT)


def counter_reads():
    """Every counter the scoreboard accounts for, as (name, address)."""
    reads = []
    for port in range(8):
        for name, offset in CLIENT_COUNTERS.items():
            reads.append((f"client{port}.{name}", client(port, offset)))
        for reason, name in enumerate(QM_DROP_REASONS):
            reads.append((f"qm{port}.{name}", QM + QM_DROP + 0x10 * port + 4 * reason))
        reads.append((f"downlink{port}.no_room", TRUNK_RX + DOWNLINK_NO_ROOM + 16 * port))
        for name, offset in RGMII_COUNTERS.items():
            reads.append((f"rgmii{port}.{name}", rgmii(port, offset)))
    for name, offset in TRUNK_RX_COUNTERS.items():
        reads.append((f"trunk_rx.{name}", TRUNK_RX + offset))
    for name, offset in UPLINK_COUNTERS.items():
        reads.append((f"uplink.{name}", UPLINK + offset))
    # split backhaul can leave kind 3 frames in any case
    for port in range(8):
        reads.append((f"uplink.splits{port}", UPLINK + UPLINK_SPLITS + 4 * port))
    for name, offset in TRUNK_RX_KIND3_COUNTERS.items():
        reads.append((f"trunk_rx.{name}", TRUNK_RX + offset))
    reads.append(("lvds_tx.words_lost", LVDS_TX + LVDS_TX_WORDS_LOST))
    reads.append(("trace.dropped", TRACE + TRACE_DROPPED))
    return reads


def midhaul_reads():
    """Counters and status of the midhaul class, read on both boards of a case with a midhaul port."""
    reads = [(f"uplink.{name}", UPLINK + offset) for name, offset in UPLINK_MIDHAUL_COUNTERS.items()]
    reads += [(f"uplink.mh_late{port}", UPLINK + UPLINK_MH_LATE + 4 * port) for port in range(8)]
    reads += [(f"trunk_rx.{name}", TRUNK_RX + offset) for name, offset in TRUNK_RX_KIND3_COUNTERS.items()]
    reads += [(f"lvds_rx.{name}", LVDS_RX + offset) for name, offset in LVDS_RX_COUNTERS.items()]
    reads += [("trunk_rx.pool_status", TRUNK_RX + POOL_STATUS), ("qm.midhaul_status", QM + QM_MIDHAUL_STATUS),
              ("qm.free_words", QM + QM_FREE_WORDS)]
    return reads


# TRACE RECORDS
# Frame records follow the uplink's trace record; the other types follow the trace unit.
RECORD_FRAME, RECORD_DROP, RECORD_LOSS, RECORD_TIME = 0, 1, 2, 3


def decode_record(value):
    kind = value >> 62
    if kind == RECORD_FRAME:
        return {"type": kind, "class": (value >> 60) & 0x3, "port": (value >> 57) & 0x7, "err": (value >> 56) & 1,
                "bytes": (value >> 45) & 0x7FF, "gap": (value >> 39) & 0x3F, "offset": (value >> 20) & 0x7FFFF,
                "egress": value & 0xFFFFF}
    if kind == RECORD_DROP:
        # [23] set for the queue manager, clear for a client port; [27:24] the reason
        return {"type": kind, "cycle": value & 0xFFFFF, "port": (value >> 20) & 0x7, "queue": (value >> 23) & 1,
                "reason": (value >> 24) & 0xF}
    if kind == RECORD_LOSS:
        return {"type": kind, "cycle": value & 0xFFFFF, "count": (value >> 20) & 0xFFFFFFFF}
    return {"type": kind, "time": value & 0xFFFFFFFF}


def encode_frame_record(port, class_code, length, gap, offset, egress, err=0):
    return (class_code << 60) | (port << 57) | (err << 56) | (length << 45) | (gap << 39) | \
        ((offset & 0x7FFFF) << 20) | (egress & 0xFFFFF)
