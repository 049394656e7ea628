"""Tantalite-CSW reference model at cell and slot level."""

import heapq
import math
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

# Receive and transmit pipeline delays (estimates; the tolerance covers them)
HEADER_DELAY_NS = 150.0
LAST_WORD_DELAY_NS = 60.0
HEADER_TO_LINE_NS = 80.0
READ_AHEAD_NS = 400.0
GRANT_IN_PASS_NS = 11 * SLOT_NS / 120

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


def conn_word(fanout, base, high_priority, valid, vpi):
    return ((vpi & 0xFF) << 19) | (valid << 18) | (high_priority << 17) | ((base & 0x1FF) << 8) | (fanout & 0xFF)


def decode_conn(word):
    return {
        "fanout": word & 0xFF,
        "base": (word >> 8) & 0x1FF,
        "high": (word >> 17) & 1,
        "valid": (word >> 18) & 1,
        "vpi": (word >> 19) & 0xFF,
    }


def egress_address(fanout, base, output):
    return (base + popcount(fanout & ((1 << output) - 1))) % 512


def cell_header(vpi, vci, pt, clp):
    return (vpi << 20) | (vci << 4) | (pt << 1) | clp


class Tables:
    """Connection and egress table images, with the group of each entry."""

    UNICAST = 1
    LOW_PRIORITY = 2
    MULTICAST = 4
    UNKNOWN = 8
    MULTICAST_FEW = 16

    CELL_VPI = 0x21

    def __init__(self, seed=7):
        rng = random.Random(seed)
        self.conn = {}
        self.egress = {}
        self.groups = {}

        # egress entries shared by every connection: ten headers around the end of the table
        # so that copy addresses wrap modulo 512
        every = self.UNICAST | self.LOW_PRIORITY | self.MULTICAST | self.MULTICAST_FEW | self.UNKNOWN
        for offset in range(10):
            self.add_egress((EGRESS_FIRST + offset) % 512, every)

        # unicast connections, high and low priority
        for j in range(PORTS):
            base = (EGRESS_FIRST + j) % 512
            self.add_conn(0x10 + j, conn_word(1 << j, base, 1, 1, self.CELL_VPI), self.UNICAST)
            self.add_conn(0x18 + j, conn_word(1 << j, base, 0, 1, self.CELL_VPI), self.LOW_PRIORITY)

        # multicast connections of each size 2 to 8: rotations of one random set, which has
        # as many outputs in each residue class as the rotation step needs, so that every
        # output is in the same number of connections of that size
        self.multicast_by_size = {}
        self.few_by_size = {}
        index = 0x40
        for size in range(2, PORTS + 1):
            step = math.gcd(size, PORTS)
            outputs = []
            for residue in range(step):
                outputs += rng.sample(range(residue, PORTS, step), size // step)
            first = sum(1 << j for j in outputs)
            fanouts = []
            for rotation in range(0, PORTS, step):
                fanout = ((first << rotation) | (first >> (PORTS - rotation))) & 0xFF
                if fanout not in fanouts:
                    fanouts.append(fanout)
            for number, fanout in enumerate(fanouts):
                base = (EGRESS_FIRST + 2 * (index % 2)) % 512
                group = self.MULTICAST | (self.MULTICAST_FEW if number == 0 else 0)
                self.add_conn(index, conn_word(fanout, base, 1, 1, self.CELL_VPI), group)
                self.multicast_by_size.setdefault(size, []).append(index)
                if number == 0:
                    self.few_by_size.setdefault(size, []).append(index)
                index += 1

        # entries that make a cell unknown
        self.add_conn(0x30, conn_word(0x0F, EGRESS_FIRST, 1, 0, self.CELL_VPI), self.UNKNOWN)
        self.add_conn(0x31, conn_word(0x0F, EGRESS_FIRST, 1, 1, self.CELL_VPI + 1), self.UNKNOWN)
        self.add_conn(0x32, conn_word(0x00, EGRESS_FIRST, 1, 1, self.CELL_VPI), self.UNKNOWN)

    def add_conn(self, index, word, group):
        self.conn[index] = word
        self.groups[("conn", index)] = group

    def add_egress(self, address, group):
        self.egress[address] = egress_word(address)
        self.groups[("egress", address)] = self.groups.get(("egress", address), 0) | group

    def known(self, header):
        vci = (header >> 4) & 0xFFFF
        vpi = (header >> 20) & 0xFF
        word = self.conn.get(vci & 0xFF)
        if word is None:
            return None
        entry = decode_conn(word)
        if not entry["valid"] or entry["vpi"] != vpi or (vci >> 8) != 0 or entry["fanout"] == 0:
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
                 threshold_counts_self=True):
        self.tables = tables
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
                cell = Cell(port, seq, header, self.tables.known(header), start)
                cells.append(cell)
                push(start + HEADER_DELAY_NS, "header", cell)
                last_start = max(last_start, start)

        end_ns = end_ns or last_start + 400 * LINE_NS
        first_slot = self.slot_of(0.0)
        last_slot = self.slot_of(end_ns)
        for slot in range(first_slot, last_slot + 1):
            base = slot * SLOT_NS + self.slot_phase
            push(base, "slot", slot)
            for k in range(PASSES):
                push(base + k * PASS_NS + GRANT_IN_PASS_NS, "pass", (slot, k))

        self.slots = [[] for _ in range(PORTS)]
        self.drop_full = [0] * PORTS
        self.drop_unknown = [0] * PORTS
        self.drop_threshold = [0] * PORTS
        self.accepted = [0] * PORTS
        self.max_occupancy = [0] * PORTS
        self.pending_queue = []
        self.grant_queue = [[] for _ in range(PORTS)]
        self.granted = [False] * PORTS
        self.line_next = [self.tx_phase] * PORTS
        self.reading = [None] * PORTS
        self.lane_copies = []
        self.deferred_previous = set()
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
                data.stamp = self.slot_of(time)
                self.pending_queue.append(data)
            elif kind == "slot":
                self.current_slot = data
                self.on_slot(data, time, push)
            elif kind == "pass":
                self.on_pass(data, time)
                for j in range(PORTS):
                    self.start_read(j, time, push)
            elif kind == "read_done":
                self.on_read_done(data, time, push)

        self.cells = cells
        return self.figures(window)

    def occupancy(self, port):
        return len(self.slots[port])

    def on_header(self, cell, time, push):
        port = cell.port
        if self.occupancy(port) >= CELL_SLOTS:
            self.drop_full[port] += 1
            return
        if cell.entry is None:
            self.drop_unknown[port] += 1
            return
        held = self.occupancy(port) + (1 if self.threshold_counts_self else 0)
        if not cell.entry["high"] and held > self.thresholds[port]:
            self.drop_threshold[port] += 1
            return
        self.slots[port].append(cell)
        self.accepted[port] += 1
        self.max_occupancy[port] = max(self.max_occupancy[port], self.occupancy(port))
        push(cell.start + LINE_NS + LAST_WORD_DELAY_NS, "last", cell)

    def on_slot(self, slot, time, push):
        # make requests of cells completed in the previous slot
        still = []
        for cell in self.pending_queue:
            if cell.stamp < slot:
                cell.queued = True
                cell.owed = cell.entry["fanout"]
            else:
                still.append(cell)
        self.pending_queue = still
        self.granted = [False] * PORTS
        for j in range(PORTS):
            self.start_read(j, time, push)

    def open_outputs(self):
        mask = 0
        for j in range(PORTS):
            if not self.granted[j] and len(self.grant_queue[j]) < GRANT_QUEUE:
                mask |= 1 << j
        return mask

    def on_pass(self, slot_pass, time):
        slot, _ = slot_pass
        rotation = self.pass_index % PORTS
        self.pass_index += 1
        open_mask = self.open_outputs()

        # select each port's oldest eligible cell
        offers = []
        for port in range(PORTS):
            best = None
            for cell in self.slots[port]:
                if cell.queued and cell.owed & open_mask:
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
            bits = cell.owed & open_mask
            for j in range(PORTS):
                if bits >> j & 1 and remaining:
                    cell.owed &= ~(1 << j)
                    cell.count += 1
                    remaining -= 1
                    held = (port, j) in self.deferred_previous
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
        deferred += losers[self.lanes:]
        self.deferred_previous = set()
        for cell, j in deferred:
            cell.owed |= 1 << j
            cell.count -= 1
            self.deferred_previous.add((cell.port, j))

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
        push(max(time + 13 * 8.333, line_start + READ_AHEAD_NS), "read_done", j)

    def on_read_done(self, j, time, push):
        cell = self.reading[j]
        self.reading[j] = None
        self.grant_queue[j].pop(0)
        cell.count -= 1
        cell.delivered |= 1 << j
        if cell.owed == 0 and cell.count == 0 and cell.queued:
            self.slots[cell.port].remove(cell)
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
        }
