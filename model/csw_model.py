"""Tantalite-CSW reference model at cell and slot level."""

import heapq
import random

PORTS = 8
CELL_SLOTS = 36
PASSES = 6
SLOT_NS = 1000.0
PASS_NS = SLOT_NS / PASSES
LINE_NS = 1060.0
NIBBLE_NS = 10.0
COPY_LINES = 8
GRANT_QUEUE = 2

CORE_NS = SLOT_NS / 120

# Receive and transmit pipeline delays. These are estimates, so the cases are
# predicted over a range of each.
HEADER_DELAY_NS = 150.0
LAST_WORD_DELAY_NS = 60.0
HEADER_TO_LINE_NS = 80.0
READ_AHEAD_NS = 400.0
GRANT_IN_PASS_NS = 11 * SLOT_NS / 120
SELECT_AHEAD_NS = 6 * SLOT_NS / 120

IDLE_HEADER = 0x00000001
EGRESS_FIRST = 0x1FC


# HEC over four header bytes
def hec(header):
    crc = 0
    for shift in (24, 16, 8, 0):
        crc ^= (header >> shift) & 0xFF
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc ^ 0x55


def popcount(value):
    return bin(value).count("1")


def egress_word(address):
    return (0x6 << 28) | (0x96 << 20) | ((0x4000 + address) << 4) | 0x9


def conn_word(fanout, base, high_priority, valid, vpi, vci_high):
    return (((vci_high & 0x1F) << 27) | ((vpi & 0xFF) << 19) | (valid << 18) | (high_priority << 17)
            | ((base & 0x1FF) << 8) | (fanout & 0xFF))


def decode_conn(word):
    return {
        "fanout": word & 0xFF,
        "base": (word >> 8) & 0x1FF,
        "high": (word >> 17) & 1,
        "valid": (word >> 18) & 1,
        "vpi": (word >> 19) & 0xFF,
        "vci_high": (word >> 27) & 0x1F,
    }


def egress_address(fanout, base, output):
    return (base + popcount(fanout & ((1 << output) - 1))) % 512


def cell_header(vpi, vci, pt, clp):
    return (vpi << 20) | (vci << 4) | (pt << 1) | clp


# Each port has its own 32 connection entries, indexed by VCI[4:0]
def conn_index(port, vci):
    return (port << 5) | (vci & 0x1F)


class Tables:
    """Connection and egress table images; every port gets the same layout of entries.

    Entry {p, v} of the connection table serves VCI[4:0] = v on port p:

    ======  =============================================================
    v       Connection on port p
    ======  =============================================================
    0-7     unicast to output v, high priority, own egress entry
    8-15    unicast to output v-8, low priority, egress entry 0x1FC
    16-24   multicast, sizes 2 to 8 at 16-22, then 4 and 7
    25      valid with an empty fanout, so every cell is unknown
    26      unicast to output p: one label, a different output on each port
    27      unicast to output p+4 mod 8, VCI[9:5] = p+2: known on port p only
    28-31   not valid
    ======  =============================================================

    Every other valid entry has VCI[9:5] = 1, so VCI = 32 + v.
    """

    CELL_VPI = 0x21
    VCI_HIGH = 1
    UNICAST = 0
    LOW_PRIORITY = 8
    MULTICAST = 16
    EMPTY = 25
    OWN_OUTPUT = 26
    OWN_LABEL = 27
    NOT_VALID = 28

    def __init__(self, seed=7):
        rng = random.Random(seed)
        self.conn = [0] * (PORTS * 32)
        self.egress = {}

        # egress entries shared by every connection: eight headers around the end of the
        # table so that copy addresses wrap modulo 512
        for offset in range(PORTS):
            address = (EGRESS_FIRST + offset) % 512
            self.egress[address] = egress_word(address)

        # Multicast connections of sizes 2 to 8, in complementary pairs (2 and 6,
        # 3 and 5, 4 and 4) so that a size drawn evenly loads every output
        # evenly. The first seven, one of each size, are consecutive, so a run
        # can load them in one burst.
        self.multicast_by_size = {}
        self.few_by_size = {}
        outputs = list(range(PORTS))
        rng.shuffle(outputs)
        full = (1 << PORTS) - 1
        two = (1 << outputs[0]) | (1 << outputs[1])
        three = (1 << outputs[2]) | (1 << outputs[3]) | (1 << outputs[4])
        four = sum(1 << outputs[k] for k in (0, 2, 5, 6))
        missing = outputs[7]
        fanouts = [
            (2, two), (3, three), (4, four), (5, full & ~three), (6, full & ~two),
            (7, full & ~(1 << missing)), (8, full),
            (4, full & ~four), (7, full & ~(1 << ((missing + 4) % PORTS))),
        ]
        for number, (size, _) in enumerate(fanouts):
            self.multicast_by_size.setdefault(size, []).append(self.MULTICAST + number)
            if number < 7:
                self.few_by_size.setdefault(size, []).append(self.MULTICAST + number)

        for port in range(PORTS):
            def add(index, fanout, base, high_priority, vci_high=self.VCI_HIGH):
                self.conn[(port << 5) | index] = conn_word(fanout, base, high_priority, 1, self.CELL_VPI, vci_high)

            # unicast connections, high and low priority
            for j in range(PORTS):
                add(self.UNICAST + j, 1 << j, (EGRESS_FIRST + j) % 512, 1)
                add(self.LOW_PRIORITY + j, 1 << j, EGRESS_FIRST, 0)

            for number, (_, fanout) in enumerate(fanouts):
                add(self.MULTICAST + number, fanout, EGRESS_FIRST, 1)

            # a valid entry that can never forward a cell
            add(self.EMPTY, 0, EGRESS_FIRST, 1)

            # Entries that differ between ports. A lookup that used another
            # port's entry would send the cell to the wrong output or discard it.
            add(self.OWN_OUTPUT, 1 << port, (EGRESS_FIRST + port) % 512, 1)
            other = (port + 4) % PORTS
            add(self.OWN_LABEL, 1 << other, (EGRESS_FIRST + other) % 512, 1, self.own_label_high(port))

    @staticmethod
    def own_label_high(port):
        return port + 2

    # VCI that reaches entry v of a port
    def vci(self, port, index):
        high = self.own_label_high(port) if index == self.OWN_LABEL else self.VCI_HIGH
        return (high << 5) | index

    def header(self, port, index, pt, clp, vpi=None):
        return cell_header(self.CELL_VPI if vpi is None else vpi, self.vci(port, index), pt, clp)

    def known(self, port, header):
        vci = (header >> 4) & 0xFFFF
        vpi = (header >> 20) & 0xFF
        entry = decode_conn(self.conn[conn_index(port, vci)])
        if (not entry["valid"] or entry["vpi"] != vpi or entry["vci_high"] != (vci >> 5) & 0x1F
                or (vci >> 10) != 0 or entry["fanout"] == 0):
            return None
        return entry


class Cell:
    __slots__ = ("port", "seq", "header", "entry", "start", "owed", "count", "stamp",
                 "queued", "alloc_slot", "delivered")

    def __init__(self, port, seq, header, entry, start):
        self.port = port
        self.seq = seq
        self.header = header
        self.entry = entry
        self.start = start
        self.owed = 0
        self.count = 0
        self.stamp = None
        self.queued = False
        self.delivered = 0


class SlotModel:
    """Six passes per slot over the copy network, sorter, trap and lanes.

    Cells are given per port as (line index, header) in cell times from the
    first receive cell boundary of the traffic. The slot grid and the transmit
    cell boundaries have their own phases against that boundary.
    """

    def __init__(self, tables, lanes=8, thresholds=None, slot_phase=0.0, tx_phase=0.0,
                 threshold_counts_self=True, free_delay_ns=0.0, header_delay_ns=HEADER_DELAY_NS,
                 read_ahead_ns=READ_AHEAD_NS):
        self.tables = tables
        self.free_delay_ns = free_delay_ns
        self.header_delay_ns = header_delay_ns
        self.read_ahead_ns = read_ahead_ns
        self.lanes = lanes
        self.thresholds = thresholds or [36] * PORTS
        self.slot_phase = slot_phase
        self.tx_phase = tx_phase
        self.threshold_counts_self = threshold_counts_self

    def slot_of(self, time):
        return int((time - self.slot_phase) // SLOT_NS)

    def run(self, traffic, window=None, end_ns=None):
        self.window = window
        events = []
        order = 0

        def push(time, kind, data):
            nonlocal order
            order += 1
            heapq.heappush(events, (time, order, kind, data))

        cells = []
        last_start = 0.0
        for port in range(PORTS):
            for seq, (index, header) in enumerate(traffic[port]):
                start = index * LINE_NS
                cell = Cell(port, seq, header, self.tables.known(port, header), start)
                cells.append(cell)
                push(start + self.header_delay_ns, "header", cell)
                last_start = max(last_start, start)

        end_ns = end_ns or last_start + 400 * LINE_NS
        first_slot = self.slot_of(0.0)
        last_slot = self.slot_of(end_ns)
        for slot in range(first_slot, last_slot + 1):
            base = slot * SLOT_NS + self.slot_phase
            push(base, "slot", slot)
            for k in range(PASSES):
                push(base + k * PASS_NS - SELECT_AHEAD_NS, "select", (slot, k))
                push(base + k * PASS_NS + GRANT_IN_PASS_NS, "pass", (slot, k))

        self.ring = [[None] * CELL_SLOTS for _ in range(PORTS)]
        self.pointer = [0] * PORTS
        self.held = [0] * PORTS
        self.drop_full = [0] * PORTS
        self.drop_unknown = [0] * PORTS
        self.drop_threshold = [0] * PORTS
        self.accepted = [0] * PORTS
        self.max_occupancy = [0] * PORTS
        self.pending_queue = []
        self.grant_queue = [[] for _ in range(PORTS)]
        self.granted = [False] * PORTS
        self.select_mask = 0
        self.line_next = [self.tx_phase] * PORTS
        self.reading = [None] * PORTS
        self.lane_copies = []
        self.deferred_previous = {}
        self.beyond_lanes = [0] * PORTS
        self.held_copies = 0
        self.pass_index = 0
        self.busy_passes = 0
        self.pass_total = 0
        self.copies_sent = []
        self.current_slot = first_slot

        while events:
            time, _, kind, data = heapq.heappop(events)
            if time > end_ns:
                break
            if kind == "header":
                self.on_header(data, time, push)
            elif kind == "last":
                self.pending_queue.append(data)
            elif kind == "select":
                self.on_select(data)
            elif kind == "slot":
                self.current_slot = data
                self.on_slot(data, time, push)
            elif kind == "pass":
                self.on_pass(data, time)
                for j in range(PORTS):
                    self.start_read(j, time, push)
            elif kind == "read_done":
                self.on_read_done(data, time, push)
            elif kind == "free":
                self.ring[data.port][data.alloc_slot] = None
                self.held[data.port] -= 1

        self.cells = cells
        return self.figures(window)

    def occupancy(self, port):
        return self.held[port]

    # Take the slot at the pointer in turn; a cell is lost when that slot still holds a cell
    def on_header(self, cell, time, push):
        port = cell.port
        slot = self.pointer[port]
        if self.ring[port][slot] is not None:
            self.drop_full[port] += 1
            return
        self.pointer[port] = (slot + 1) % CELL_SLOTS
        if cell.entry is None:
            self.drop_unknown[port] += 1
            return
        held = self.occupancy(port) + (1 if self.threshold_counts_self else 0)
        if not cell.entry["high"] and held > self.thresholds[port]:
            self.drop_threshold[port] += 1
            return
        cell.alloc_slot = slot
        self.ring[port][slot] = cell
        self.held[port] += 1
        self.accepted[port] += 1
        self.max_occupancy[port] = max(self.max_occupancy[port], self.occupancy(port))
        push(cell.start + LINE_NS + LAST_WORD_DELAY_NS, "last", cell)

    # Latch the open mask for the offers of one pass. Cells completed before
    # cycle 114 are queued there, stamped with the slot that ends. Pass 0
    # belongs to the next slot, so the grants of the ending slot do not close
    # its outputs, but a full grant queue does.
    def on_select(self, slot_pass):
        slot, k = slot_pass
        if k == 0:
            for cell in self.pending_queue:
                cell.queued = True
                cell.owed = cell.entry["fanout"]
                cell.stamp = slot - 1
            self.pending_queue = []
        self.select_mask = self.open_outputs(new_slot=k == 0)

    def on_slot(self, slot, time, push):
        self.granted = [False] * PORTS
        for j in range(PORTS):
            self.start_read(j, time, push)

    def open_outputs(self, new_slot=False):
        mask = 0
        for j in range(PORTS):
            if (new_slot or not self.granted[j]) and len(self.grant_queue[j]) < GRANT_QUEUE:
                mask |= 1 << j
        return mask

    def on_pass(self, slot_pass, time):
        slot, _ = slot_pass
        rotation = self.pass_index % PORTS
        self.pass_index += 1
        open_mask = self.open_outputs()
        select_mask = self.select_mask

        # select each port's oldest eligible cell
        offers = []
        for port in range(PORTS):
            best = None
            for cell in self.ring[port]:
                if cell is not None and cell.queued and cell.owed & select_mask:
                    if best is None or (cell.stamp, cell.seq) < (best.stamp, best.seq):
                        best = cell
            offers.append(best)

        # expand offers into at most eight copies
        copies = []
        remaining = COPY_LINES
        for step in range(PORTS):
            port = (rotation + step) % PORTS
            cell = offers[port]
            if cell is None or remaining == 0:
                continue
            bits = cell.owed & select_mask
            for j in range(PORTS):
                if bits >> j & 1 and remaining:
                    cell.owed &= ~(1 << j)
                    cell.count += 1
                    remaining -= 1
                    oldest = self.deferred_previous.get((port, j))
                    held = oldest is not None and (cell.stamp, cell.seq) > oldest
                    copies.append((cell, j, held))

        elements = [(cell, j, False) for cell, j in self.lane_copies] + copies
        if self.window is None or self.window[0] <= time < self.window[1]:
            self.pass_total += 1
            if elements:
                self.busy_passes += 1

        # sort by held, rotated output, age, port
        def key(element):
            cell, j, held = element
            return (held, (j - rotation) % PORTS, -(slot - cell.stamp), cell.port)

        elements.sort(key=key)

        winners = {}
        losers = []
        deferred = []
        for cell, j, held in elements:
            if held:
                deferred.append((cell, j))
            elif j not in winners and open_mask >> j & 1:
                winners[j] = cell
            else:
                losers.append((cell, j))

        for j, cell in winners.items():
            self.grant_queue[j].append((cell, slot))
            self.granted[j] = True

        self.lane_copies = losers[: self.lanes]
        for cell, j in losers[self.lanes:]:
            self.beyond_lanes[j] += 1
        self.held_copies += len(deferred)
        deferred += losers[self.lanes:]

        # keep the oldest deferred cell of each port and output for the defer rule
        self.deferred_previous = {}
        for cell, j in deferred:
            cell.owed |= 1 << j
            cell.count -= 1
            key = (cell.port, j)
            age = (cell.stamp, cell.seq)
            if key not in self.deferred_previous or age < self.deferred_previous[key]:
                self.deferred_previous[key] = age

    def start_read(self, j, time, push):
        if self.reading[j] is not None or not self.grant_queue[j]:
            return
        cell, grant_slot = self.grant_queue[j][0]
        if grant_slot >= self.slot_of(time):
            return
        line_start = self.line_next[j]
        while line_start < time + HEADER_TO_LINE_NS:
            line_start += LINE_NS
        self.line_next[j] = line_start + LINE_NS
        self.reading[j] = cell
        self.copies_sent.append((j, line_start, cell))
        push(max(time + 13 * CORE_NS, line_start + self.read_ahead_ns), "read_done", j)

    def on_read_done(self, j, time, push):
        cell = self.reading[j]
        self.reading[j] = None
        self.grant_queue[j].pop(0)
        cell.count -= 1
        cell.delivered |= 1 << j
        if cell.owed == 0 and cell.count == 0 and cell.queued:
            push(time + self.free_delay_ns, "free", cell)
        self.start_read(j, time, push)

    def figures(self, window):
        busy = 0.0
        if window:
            low, high = window
            for j, start, _ in self.copies_sent:
                overlap = min(high, start + LINE_NS) - max(low, start)
                if overlap > 0:
                    busy += overlap
        throughput = busy / LINE_NS / ((window[1] - window[0]) * 1e-9) / 1e3 if window else 0.0
        return {
            "throughput_kcps": throughput,
            "drop_full": list(self.drop_full),
            "drop_threshold": list(self.drop_threshold),
            "drop_unknown": list(self.drop_unknown),
            "accepted": list(self.accepted),
            "max_occupancy": list(self.max_occupancy),
            "passes_per_slot": PASSES * self.busy_passes / max(1, self.pass_total),
            "copies": len(self.copies_sent),
            "beyond_lanes": list(self.beyond_lanes),
            "held": self.held_copies,
        }
