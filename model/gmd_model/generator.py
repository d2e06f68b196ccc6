# Session generator

import bisect
import copy
import json
import os
import random
import shutil

from . import formats, reference
from .formats import LAYOUT_X, LAYOUT_Y, LINES, MASK32, MASK64, NS_PER_SECOND
from .session import Event, Session, save

SESSION_FOLDER = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", "..",
                                               "tests", "cases", "sessions"))

US = 1000

DEFAULTS = {
    "description": "",
    "ci": True,
    "seed": 1,
    "lines": [0, 1, 2, 3],
    "start_us": 30,
    "traffic_us": 500,
    "rate": [1_000_000, 1_000_000],
    "messages_per_packet": 4,
    "instruments": [40, 40],
    "hot_share": 0.0,
    "snapshot_share": 0.0,
    "snapshot_rate": [0, 0],
    "heartbeat_us": 0,
    "path_delay_us": [4, 9, 6, 14],
    "jitter_ns": 300,
    "loss": [0.0, 0.0, 0.0, 0.0],
    "loss_both": [0.0, 0.0],
    "reorder": [0.0, 0.0, 0.0, 0.0],
    "reorder_delay_us": [3, 12],
    "repeat": [0.0, 0.0, 0.0, 0.0],
    "repeat_delay_us": 40,
    "late_packets": [],
    "idle": [],
    "link_drops": [],
    "resets": [],
    "pps_us": [10],
    "pps_extra": [],
    "time_seconds": 1_797_000_000,
    "rearm": [],
    "ppm": [60, -45, 80, -90],
    "drift": [],
    "offsets_ns": [37_000, 250_000_000],
    "offset_error_ns": [0, 0],
    "registers": {},
    "drop_updates": [],
    "seq_jumps": [],
    "inject": [],
    "colliding": None,
    "shard_moves": [],
    "offset_changes": [],
    "writes": [],
    "bad_frames": [],
    "flips": [],
    "sweep_us": None,
    "max_fix_rounds": 60,
    "preload": False,
    "hot_instruments": 1,
    "bursts": [],
    "split_lines": False,
    "heartbeat_idle_us": 0,
    "spare_cluster": 0,
    "gap_fan": None,
}

# Packet sequence numbers of the second channel of a split venue start here, so that
# a packet sequence names one packet of the venue.
CHANNEL_SEQ_BASE = 1_000_001
PRELOAD_FILE = "sram.preload"

REGISTER_NAMES = {
    "MERGE_WINDOW_US": formats.REG_MERGE_WINDOW_US,
    "WATERMARK_TIMEOUT_US": formats.REG_WATERMARK_TIMEOUT_US,
    "REORDER_TIMEOUT_US": formats.REG_REORDER_TIMEOUT_US,
    "GAP_TIMEOUT_US": formats.REG_GAP_TIMEOUT_US,
    "LIST_CAP": formats.REG_LIST_CAP,
    "SNAPSHOT_RECOVERY": formats.REG_SNAPSHOT_RECOVERY,
}
# Written only when a session sets it, so that sessions without it keep their configuration
OPTIONAL_REGISTERS = ("SNAPSHOT_RECOVERY",)

GROUPS = [("239.1.1.1", 30001), ("239.1.2.1", 30002), ("239.2.1.1", 31001), ("239.2.2.1", 31002)]
SPARE_GROUPS = [("239.1.1.9", 30009), ("239.1.2.9", 30010), ("239.2.1.9", 31009),
                ("239.2.2.9", 31010)]
SOURCES = [("10.1.0.1", 0x02_00_0A_01_00_01), ("10.1.0.2", 0x02_00_0A_01_00_02),
           ("10.2.0.1", 0x02_00_0A_02_00_01), ("10.2.0.2", 0x02_00_0A_02_00_02)]
SOURCE_PORTS = [40001, 40002, 41001, 41002]
STRANGER_GROUP = ("239.9.9.9", 39999)

BAD_FRAME_KINDS = {
    "fcs": "FCS_ERRORS", "mac": "FILTERED", "group": "FILTERED", "disabled_group": "FILTERED",
    "port": "FILTERED", "ethertype": "FILTERED", "vlan": "FILTERED",
    "version": "MALFORMED", "ihl": "MALFORMED", "protocol": "MALFORMED",
    "fragment": "MALFORMED", "ip_checksum": "MALFORMED", "ip_length": "MALFORMED",
    "udp_length": "MALFORMED", "count_zero": "MALFORMED", "count_high": "MALFORMED",
    "count_mismatch": "MALFORMED", "message_short": "MALFORMED",
    "message_overrun": "MALFORMED", "nanoseconds": "MALFORMED",
    "runt_fcs": "FCS_ERRORS", "runt_header": "FILTERED", "runt_payload": "MALFORMED",
    "oversize": "RX_OVERSIZE", "preamble": "RX_PREAMBLE_ERRORS",
    "preamble_first": "RX_PREAMBLE_ERRORS", "sfd": "RX_PREAMBLE_ERRORS",
}

# Leads of eight bytes, so the frame keeps its time on the wire
BAD_LEADS = {"preamble": bytes([0x55, 0x55, 0x55, 0x54, 0x55, 0x55, 0x55, 0xD5]),
             "preamble_first": bytes([0x5D] + [0x55] * 6 + [0xD5]),
             "sfd": bytes([0x55] * 7 + [0xD4])}

# Runts keep this many bytes of a good frame before their FCS
RUNT_BYTES = {"runt_fcs": 40, "runt_header": 30, "runt_payload": 48}

UPDATE_TYPES = ("add", "add", "modify", "modify", "delete", "trade")

# The spare instrument of a venue takes no random traffic, only injected messages.
SPARE_INSTRUMENT = 90_001


def shard_address(shard):
    group = f"239.100.0.{shard + 1}"
    return formats.ShardAddress(
        src_mac=0x02_00_0A_64_00_01 + shard, dst_mac=formats.multicast_mac(group),
        src_ip=formats.ip_int(f"10.100.0.{shard + 1}"), dst_ip=formats.ip_int(group),
        src_port=50000 + shard, dst_port=51000 + shard)


# session definitions

def definition_path(name):
    return os.path.join(SESSION_FOLDER, f"{name}.json")


def list_definitions(ci_only=False):
    result = []
    for file_name in sorted(os.listdir(SESSION_FOLDER)):
        if not file_name.endswith(".json"):
            continue
        definition = load_definition(file_name[:-5])
        if ci_only and not definition["ci"]:
            continue
        result.append(definition)
    return result


def load_definition(name):
    path = name if name.endswith(".json") else definition_path(name)
    with open(path) as handle:
        definition = json.load(handle)
    unknown = set(definition) - set(DEFAULTS) - {"name"}
    if unknown:
        raise ValueError(f"{path}: unknown parameters {sorted(unknown)}")
    merged = copy.deepcopy(DEFAULTS)
    merged.update(definition)
    merged.setdefault("name", os.path.basename(path)[:-5])
    return merged


# key helpers

def _unmix_xorshift(value, shift):
    result = value
    for _ in range(33 // shift + 1):
        result = value ^ (result >> shift)
    return result & formats.MASK33


def key_unhash(value):
    """Inverse of formats.key_hash."""
    modulus = 1 << 33
    x = _unmix_xorshift(value, 13)
    x = x * pow(9, -1, modulus) % modulus
    x = _unmix_xorshift(x, 15)
    x = x * pow(513, -1, modulus) % modulus
    x = _unmix_xorshift(x, 11)
    x = x * pow(33, -1, modulus) % modulus
    x = _unmix_xorshift(x, 17)
    return (x ^ 0x9E37_79B9) & formats.MASK33


def secded_masks():
    """Data bits of each Hamming check bit of gmd_secded for 64 data bits."""
    masks = [0] * 7
    index = 0
    for position in range(1, 64 + 7 + 1):
        if position & (position - 1):
            for check in range(7):
                if position >> check & 1:
                    masks[check] |= 1 << index
            index += 1
    return masks


SECDED_MASKS = secded_masks()


def secded_check(data):
    """The 8 check bits that gmd_secded puts beside a 64-bit word."""
    hamming = 0
    for check, mask in enumerate(SECDED_MASKS):
        hamming |= ((data & mask).bit_count() & 1) << check
    overall = (data.bit_count() + hamming.bit_count()) & 1
    return hamming | overall << 7


def slot_words(key, displacement, shard, expected):
    """The two SRAM beats of an occupied slot with an empty list and no gap."""
    tag = 1 << 63 | formats.quotient(key) << 49 | displacement << 44 | shard << 42 | 1 << 41
    sequence = (expected & MASK32) << 32 | ((expected - 1) & MASK32)
    return [data << 8 | secded_check(data) for data in (tag, sequence)]


def write_preload(path, words):
    """SRAM words as $readmemh lines, one slot a line."""
    with open(path, "w") as handle:
        for address in sorted(words):
            if address & 1:
                continue
            handle.write(f"@{address:05x} {words[address]:018x} {words[address + 1]:018x}\n")


def colliding_instruments(venue, count, rng):
    """Instrument IDs of one venue whose keys share one home slot."""
    home = rng.randrange(1 << formats.SLOT_BITS)
    result, seen = [], set()
    while len(result) < count:
        quotient = rng.randrange(1 << 14)
        if quotient in seen:
            continue
        seen.add(quotient)
        key = key_unhash((quotient << formats.SLOT_BITS) | home)
        if key >> 32 == venue:
            result.append(key & MASK32)
    return result


# generator

class Generator:
    def __init__(self, params, seed, log):
        self.params = params
        self.seed = seed
        self.log = log
        self.pauses = [{} for _ in range(2)]
        self.arrival_shift = {}
        self.event_shift = {}
        self.write_shift = {}
        self.moves = []
        self.preload_words = None
        self.preload_table = None
        self.first_seq = {}

        self.W = self.register("MERGE_WINDOW_US") * US
        self.reorder_timeout = self.register("REORDER_TIMEOUT_US") * US
        self.gap_timeout = self.register("GAP_TIMEOUT_US") * US
        self.load_time = params["pps_us"][0] * US if params["pps_us"] else None
        self.seconds = params["time_seconds"]
        self.sweep_ns = int((params["sweep_us"] if params["sweep_us"] is not None
                             else reference.FULL_SWEEP_NS / US) * US)

    def register(self, name):
        return self.params["registers"].get(name, formats.RESET_VALUES[REGISTER_NAMES[name]])

    def rng(self, *labels):
        return random.Random(f"{self.seed}/" + "/".join(str(label) for label in labels))

    def local_time(self, time_ns):
        base = self.load_time if self.load_time is not None else 0
        return self.seconds * NS_PER_SECOND + (time_ns - base)

    def venue_active(self, venue):
        return any(formats.line_venue(line) == venue for line in self.params["lines"]) and \
            self.params["rate"][venue] > 0

    # quiet windows planned around resets

    def reset_time(self, index):
        return int(self.params["resets"][index]["at_us"] * US) + self.event_shift.get(index, 0)

    def plan_windows(self):
        self.windows = [[] for _ in range(2)]
        for index, reset in enumerate(self.params["resets"]):
            at = self.reset_time(index)
            if reset["domain"] == "state":
                end = at + US + reference.FLUSH_NS + self.sweep_ns + 40 * US
                for venue in range(2):
                    self.windows[venue].append((at - 80 * US, end, "state reset"))
            elif reset["domain"] == "tx":
                for venue in range(2):
                    self.windows[venue].append((at - self.W - 60 * US, at + 5 * US, "tx reset"))

    def line_blackouts(self, line):
        p = self.params
        result = []
        for index, reset in enumerate(p["resets"]):
            if reset["domain"] == f"rx{line}":
                at = self.reset_time(index)
                result.append((at - self.W - 40 * US, at + 30 * US))
        for drop in p["link_drops"]:
            if drop["line"] == line:
                result.append((drop["start_us"] * US - self.W - 40 * US, drop["end_us"] * US + 30 * US))
        return result

    # venue message streams

    def venue_messages(self, venue):
        p = self.params
        rng = self.rng("venue", venue)
        layout = LAYOUT_X if venue == 0 else LAYOUT_Y
        rate = p["rate"][venue]
        start = p["start_us"] * US
        end = start + p["traffic_us"] * US
        idle = [(item["start_us"] * US, item["end_us"] * US, item.get("heartbeat_us", 0) * US)
                for item in p["idle"] if item["venue"] == venue]

        instruments = self.instrument_ids[venue]
        quiet = self.burst_windows()

        events = []
        time_ns = start
        mean_gap = 1e9 / rate
        first_round = list(instruments) if p["colliding"] else []
        while True:
            time_ns += rng.expovariate(1.0 / mean_gap)
            if time_ns >= end:
                break
            hot, pick, kind_draw, snapshot_draw = rng.random(), rng.random(), rng.random(), rng.random()
            price, quantity = rng.randrange(-50_000, 2_000_000), rng.randrange(1, 100_000)
            if any(first <= time_ns < last for first, last, _ in idle):
                continue
            if quiet and self.in_burst_window(quiet, time_ns):
                continue
            if first_round:
                instrument = first_round.pop(0)
            elif hot < p["hot_share"]:
                instrument = instruments[int(hot / p["hot_share"] * p["hot_instruments"])]
            else:
                instrument = instruments[int(pick * len(instruments))]
            if snapshot_draw < p["snapshot_share"]:
                name = "snapshot"
            else:
                name = UPDATE_TYPES[int(kind_draw * len(UPDATE_TYPES))]
            events.append({"time": time_ns, "instrument": instrument, "type": name,
                           "price": price, "quantity": quantity})

        # Send heartbeats through idle periods.
        for first, last, interval in idle:
            if interval:
                beat = first + interval
                while beat < last:
                    events.append({"time": beat, "instrument": 0, "type": "heartbeat",
                                   "price": 0, "quantity": 0})
                    beat += interval
        if p["heartbeat_us"]:
            interval = p["heartbeat_us"] * US
            beat = start + interval
            while beat < end:
                events.append({"time": beat, "instrument": 0, "type": "heartbeat",
                               "price": 0, "quantity": 0})
                beat += interval

        events += self.burst_events(venue)
        events += self.gap_fan_events(venue)
        events += self.snapshot_cycle(venue, start, end, idle)

        for number, item in enumerate(p["inject"]):
            if item["venue"] != venue:
                continue
            # A series of count messages every_us apart, the sequence rising by one each
            for step in range(item.get("count", 1)):
                sequence = item["seq"] if item["seq"] == "current" else \
                    (item["seq"] + step) & MASK32
                events.append({"time": (item["at_us"] + step * item.get("every_us", 0)) * US,
                               "instrument": self.pick(venue, item),
                               "type": item.get("type", "modify"), "price": item.get("price", 1),
                               "quantity": item.get("quantity", 1), "seq": sequence,
                               "seq_offset": item.get("seq_offset", 0),
                               "join": item.get("same_packet", False), "inject": number})
        events.sort(key=lambda item: item["time"])

        # Number the updates of each instrument, then apply jumps and drops.
        counters = {}
        jumps = {}
        for jump in p["seq_jumps"]:
            if jump["venue"] == venue:
                jumps[(self.pick(venue, jump), jump["after"])] = jump["jump"]
        drops = set()
        for drop in p["drop_updates"]:
            if drop["venue"] == venue:
                for instrument in self.pick_many(venue, drop):
                    for sequence in drop["seqs"]:
                        drops.add((instrument, sequence))
        kept = []
        state = {}
        for item in events:
            instrument = item["instrument"]
            # A preloaded instrument carries on from the sequence the table expects.
            first = self.first_seq.get(formats.key_of(venue, instrument), 1)
            if item.get("seq") == "current":
                # A snapshot of the venue's state after its latest update, S = that update
                item["seq"] = (counters.get(instrument, 0) + first - 1 +
                               item.pop("seq_offset", 0)) & MASK32
                item["price"], item["quantity"] = state.get(instrument, (0, 0))
            if item["type"] in ("heartbeat", "snapshot") or "seq" in item:
                item.setdefault("seq", 0)
                item.pop("seq_offset", None)
                kept.append(item)
                continue
            previous = counters.get(instrument, 0)
            sequence = previous + 1 + jumps.get((instrument, previous), 0)
            counters[instrument] = sequence
            state[instrument] = (item["price"], item["quantity"])
            item["seq"] = (sequence + first - 1) & MASK32
            if (instrument, sequence) in drops:
                continue
            kept.append(item)

        # Send each held-back burst update as the fill of its own gap.
        for item in kept:
            item["time"] += item.pop("delay", 0)
        kept.sort(key=lambda item: item["time"])

        # Keep every channel of both venues beating until the last late fill of the session
        # has passed. A line that falls silent earlier holds that fill for its watermark.
        closing = end + max((burst["fill_after_us"] * US for burst in p["bursts"]
                             if burst.get("hole_every")), default=0)
        channels = 2 if p["split_lines"] else 1
        index = {instrument: position for position, instrument in enumerate(instruments)}
        packets = []
        for channel in range(channels):
            mine = [item for item in kept if channels == 1 or item["type"] == "heartbeat"
                    or index.get(item["instrument"], 0) % 2 == channel]
            if p["heartbeat_idle_us"]:
                mine = self.idle_heartbeats(mine, start, closing)
            first_seq = 1 + channel * CHANNEL_SEQ_BASE
            for packet in self.packetize(venue, layout, mine, rng, first_seq):
                packet["channel"] = channel
                packets.append(packet)
        packets.sort(key=lambda packet: packet["send"])
        for item in p["late_packets"]:
            if item["venue"] == venue and "inject" in item:
                packet = next(packet for packet in packets if any(
                    message.get("inject") == item["inject"] for message in packet["messages"]))
                self.late_named[venue][packet["seq"]] = item["delay_us"] * US
        return packets

    def snapshot_cycle(self, venue, start, end, idle):
        """Snapshot messages that cycle over the venue's instruments at snapshot_rate, each
        carrying the state after the instrument's latest update."""
        rate = self.params["snapshot_rate"][venue]
        if not rate:
            return []
        instruments = self.instrument_ids[venue]
        rng = self.rng("snapshot cycle", venue)
        position = rng.randrange(len(instruments))
        events = []
        time_ns = start + rng.random() * 1e9 / rate
        quiet = self.burst_windows()
        while time_ns < end:
            if not any(first <= time_ns < last for first, last, _ in idle) and \
                    not (quiet and self.in_burst_window(quiet, time_ns)):
                events.append({"time": time_ns, "instrument": instruments[position],
                               "type": "snapshot", "seq": "current"})
            position = (position + 1) % len(instruments)
            time_ns += 1e9 / rate
        return events

    def idle_heartbeats(self, events, start, end):
        """Add a heartbeat whenever the channel has been silent for the interval, and after
        the traffic for two more intervals."""
        interval = self.params["heartbeat_idle_us"] * US
        result = []
        last = start
        for item in events + [{"time": end + 2 * interval + 1, "type": "stop"}]:
            while item["time"] - last > interval:
                last += interval
                result.append({"time": last, "instrument": 0, "type": "heartbeat",
                               "price": 0, "quantity": 0, "seq": 0})
            last = max(last, item["time"])
            if item["type"] != "stop":
                result.append(item)
        result.sort(key=lambda item: item["time"])
        return result

    # bursts on one instrument

    def burst_starts(self, burst):
        start = self.params["start_us"] * US
        end = start + self.params["traffic_us"] * US
        time_ns = start + burst.get("first_us", burst["every_us"]) * US
        while time_ns + burst["length"] < end:
            yield time_ns
            time_ns += burst["every_us"] * US

    def burst_windows(self):
        """Spans of every burst of both venues, widened so that no other update lands in them."""
        windows = []
        for burst in self.params["bursts"]:
            for time_ns in self.burst_starts(burst):
                windows.append((time_ns - 500, time_ns + burst["length"] + 500))
        return sorted(windows)

    @staticmethod
    def in_burst_window(windows, time_ns):
        position = bisect.bisect_right(windows, (time_ns, float("inf"))) - 1
        return position >= 0 and windows[position][0] <= time_ns < windows[position][1]

    def burst_events(self, venue):
        """Back-to-back updates of one instrument, 1 ns apart, with an optional hole whose
        update is sent later as the fill."""
        p = self.params
        events = []
        candidates = self.instrument_ids[venue][p["hot_instruments"]:]
        for number, burst in enumerate(p["bursts"]):
            if burst["venue"] != venue:
                continue
            rng = self.rng("burst", venue, number)
            for count, time_ns in enumerate(self.burst_starts(burst)):
                instrument = candidates[rng.randrange(len(candidates))]
                hole_every = burst.get("hole_every", 0)
                holed = hole_every and count % hole_every == hole_every - 1
                for position in range(burst["length"]):
                    item = {"time": time_ns + position, "instrument": instrument,
                            "type": UPDATE_TYPES[rng.randrange(len(UPDATE_TYPES))],
                            "price": rng.randrange(-50_000, 2_000_000),
                            "quantity": rng.randrange(1, 100_000)}
                    if holed and position == burst["hole_at"]:
                        item["delay"] = burst["fill_after_us"] * US
                    events.append(item)
        return events

    # instruments and the preloaded table

    def plan_instruments(self, venue):
        p = self.params
        count = p["instruments"][venue]
        instruments = [100_000 * (venue + 1) + 17 * index + 3 for index in range(count)]
        if p["colliding"] and p["colliding"]["venue"] == venue:
            instruments = colliding_instruments(venue, p["colliding"]["count"],
                                                self.rng("collide")) + instruments
        self.instrument_ids[venue] = instruments

    def plan_preload(self):
        """Place every instrument of the session through the design's hash and probing, in a
        random order, each expecting a random sequence. Returns the SRAM words by address."""
        if self.preload_words is not None or not self.params["preload"]:
            return
        rng = self.rng("preload")
        keys = [formats.key_of(venue, instrument) for venue in range(2)
                for instrument in self.instrument_ids[venue]]
        rng.shuffle(keys)
        slot_mask = (1 << formats.SLOT_BITS) - 1
        taken = set()
        self.preload_words = {}
        for key in keys:
            home = formats.home_slot(key)
            for displacement in range(formats.PROBE_LIMIT):
                slot = (home + displacement) & slot_mask
                if slot not in taken:
                    break
            else:
                self.log(f"gen: preload: key {key:09x} refused at the probe limit")
                continue
            taken.add(slot)
            expected = rng.randrange(1, 1 << 24)
            self.first_seq[key] = expected
            # The shard table reads index[1:0] after its sweep.
            shard = formats.shard_index(key) & 3
            words = slot_words(key, displacement, shard, expected)
            self.preload_words[2 * slot] = words[0]
            self.preload_words[2 * slot + 1] = words[1]
        self.preload_table = reference.preload_table(self.preload_words)

    # lost-state and gap-queue sessions

    def spare_cluster(self, venue):
        """Spare instruments of one venue that share one home slot. They take no random
        traffic, so their slots are placed in the order of their first injected update."""
        count = self.params["spare_cluster"]
        if not count:
            raise ValueError("a spareN instrument needs spare_cluster")
        return colliding_instruments(venue, count, self.rng("spare cluster", venue))

    def flip_address(self, venue, instrument, flip):
        """SRAM word of a flip: the slot at the key's home plus the flip's displacement,
        which the session gives from the order its keys were placed in."""
        key = formats.key_of(venue, instrument)
        slot = (formats.home_slot(key) + flip.get("displacement", 0)) & ((1 << formats.SLOT_BITS) - 1)
        return (slot << 1) | flip.get("beat", 1)

    def gap_fan_events(self, venue):
        """Updates 1 and then 3 of many new instruments, so that each opens a gap of its
        own: the first pass places the keys, the second pushes one gap timer each."""
        fan = self.params["gap_fan"]
        if not fan or fan["venue"] != venue:
            return []
        count = fan["instruments"]
        start = fan["start_us"] * US
        spacing = 1e9 / fan["rate"]
        events = []
        for number, sequence in enumerate((1, 3)):
            for index in range(count):
                time_ns = start + (number * count + index) * spacing
                events.append({"time": time_ns, "instrument": 100_000 * (venue + 1) + 50_000 + index,
                               "type": "modify", "price": index, "quantity": sequence,
                               "seq": sequence})
        return events

    def pick(self, venue, item):
        instruments = self.instrument_ids[venue]
        value = item.get("instrument", "hot")
        if value == "spare":
            return 100_000 * (venue + 1) + SPARE_INSTRUMENT
        if isinstance(value, str) and value.startswith("spare"):
            return self.spare_cluster(venue)[int(value[5:])]
        return instruments[0] if value == "hot" else instruments[int(value)]

    def pick_many(self, venue, item):
        value = item.get("instrument", "hot")
        if value == "all":
            return list(self.instrument_ids[venue])
        return [self.pick(venue, item)]

    def packetize(self, venue, layout, events, rng, first_seq=1):
        p = self.params
        packets = []
        index = 0
        mean = p["messages_per_packet"]
        while index < len(events):
            size = max(1, min(36, int(rng.triangular(1, 2 * mean - 1, mean) + 0.5)))
            # A message marked same_packet stays in the packet of the message before it.
            while index + size < len(events) and events[index + size].get("join"):
                size += 1
            batch = events[index:index + size]
            # Heartbeats travel in packets of their own.
            kinds = [item["type"] == "heartbeat" for item in batch]
            if any(kinds):
                first = kinds.index(True)
                batch = batch[:first] if first else batch[:1]
            # Keep every batch within 20 us so that a packet is not a stale bundle.
            while len(batch) > 1 and batch[-1]["time"] - batch[0]["time"] > 20 * US:
                batch = batch[:-1]
            index += len(batch)
            packets.append({"venue": venue, "layout": layout, "seq": len(packets) + first_seq,
                            "send": batch[-1]["time"] + 100, "messages": batch})
        return packets

    def apply_windows(self, venue, packets):
        """Shift the venue's traffic later at each pause and past each quiet window."""
        windows = sorted(self.windows[venue])
        pauses = self.pauses[venue]
        # The channels of a split venue keep their own order.
        states = {}
        for packet in packets:
            channel = packet.get("channel", 0)
            shift, window, previous_send, previous_message = states.get(channel, (0, 0, -1, -1))
            shift += pauses.get(packet["seq"], 0)
            send = packet["send"] + shift
            while window < len(windows) and windows[window][1] <= send:
                window += 1
            if window < len(windows) and windows[window][0] <= send:
                shift += windows[window][1] - send
                send = windows[window][1]
            send = max(send, previous_send + 200)
            moved = send - packet["send"]
            times = []
            for item in packet["messages"]:
                previous_message = max(int(round(item["time"] + moved)), previous_message + 1)
                times.append(previous_message)
            send = max(send, previous_message + 100)
            packet["send_final"] = send
            packet["times"] = times
            states[channel] = (shift, window, send, previous_message)

    def stamp(self, packet, line):
        offset = self.params["offsets_ns"][packet["venue"]]
        messages = []
        for item, time_ns in zip(packet["messages"], packet["times"]):
            venue_time = (self.local_time(time_ns) + offset) & MASK64
            code = formats.type_code(packet["layout"], item["type"])
            extra = 12 if item["type"] == "add" else 4 + (item["price"] & 7)
            messages.append(formats.Message(code, item["instrument"], item["seq"], venue_time,
                                            item["price"], item["quantity"], extra))
        return formats.VenuePacket(packet["layout"], packet["seq"], messages)

    # frames

    def frame_for(self, line, venue_packet, fault=None):
        group, port = GROUPS[line]
        source_ip, source_mac = SOURCES[line]
        spec = formats.UdpFrame(formats.multicast_mac(group), source_mac, formats.ip_int(source_ip),
                                formats.ip_int(group), SOURCE_PORTS[line], port, b"",
                                identification=venue_packet.packet_seq & 0xFFFF)
        if fault == "count_zero":
            venue_packet.count = 0
        elif fault == "count_high":
            venue_packet.count = 65
        elif fault == "count_mismatch":
            venue_packet.count = len(venue_packet.messages) + 1
        elif fault == "message_short":
            venue_packet.length_override = {0: 20}
        elif fault == "message_overrun":
            venue_packet.truncate = 5
        elif fault == "nanoseconds":
            venue_packet.nanoseconds_override = {0: NS_PER_SECOND + 5}
        spec.payload = formats.build_venue_payload(venue_packet)
        if fault == "fcs":
            spec.fcs_error = True
        elif fault == "mac":
            spec.dst_mac = formats.multicast_mac(STRANGER_GROUP[0])
        elif fault == "group":
            spec.dst_ip = formats.ip_int(STRANGER_GROUP[0])
            spec.dst_mac = formats.multicast_mac(STRANGER_GROUP[0])
        elif fault == "disabled_group":
            spare, spare_port = SPARE_GROUPS[line]
            spec.dst_ip, spec.dst_port = formats.ip_int(spare), spare_port
            spec.dst_mac = formats.multicast_mac(spare)
        elif fault == "port":
            spec.dst_port = port + 100
        elif fault == "ethertype":
            spec.ethertype = 0x86DD
        elif fault == "vlan":
            spec.vlan = 100
        elif fault == "version":
            spec.version = 6
        elif fault == "ihl":
            spec.ihl = 6
        elif fault == "protocol":
            spec.protocol = 6
        elif fault == "fragment":
            spec.more_fragments = True
        elif fault == "ip_checksum":
            spec.checksum_error = True
        elif fault == "ip_length":
            spec.total_length = 20 + 8 + len(spec.payload) + 4
        elif fault == "udp_length":
            spec.udp_length = 8 + len(spec.payload) + 200
            spec.total_length = 20 + spec.udp_length
        frame = formats.build_frame(spec)
        if fault in RUNT_BYTES:
            body = frame[:RUNT_BYTES[fault]]
            fcs = formats.fcs_bytes(body)
            if fault == "runt_fcs":
                fcs = bytes([fcs[0] ^ 0x01]) + fcs[1:]
            frame = body + fcs
        elif fault == "oversize":
            # Pad a good frame with one byte more than the MAC takes, FCS included.
            body = frame[:-4] + bytes(formats.MAX_FRAME_BYTES - len(frame) + 1)
            frame = body + formats.fcs_bytes(body)
        return frame

    def deliver(self, line, packets):
        """Frames of one line as (start, frame, packet seq)."""
        p = self.params
        rng = self.rng("line", line)
        venue = formats.line_venue(line)
        if p["split_lines"]:
            packets = [packet for packet in packets if packet["channel"] == line & 1]
        blackouts = self.line_blackouts(line)
        base = p["path_delay_us"][line] * US
        window = 2 * self.reorder_timeout + 20 * US
        last_event = -float("inf")
        faults = {}
        for item in p["bad_frames"]:
            if item["line"] == line:
                for position, kind in enumerate(item["kinds"]):
                    faults[item.get("first_packet", 20) + position * item.get("every", 7)] = kind
        late = {item["packet"]: item["delay_us"] * US for item in p["late_packets"]
                if item["venue"] == venue and "packet" in item}
        late.update(self.late_named[venue])
        both_lost = self.both_lost[venue]

        planned = []
        nominal = -float("inf")
        for packet in packets:
            loss_draw, reorder_draw, repeat_draw = rng.random(), rng.random(), rng.random()
            jitter = rng.random() * p["jitter_ns"]
            reorder_delay = rng.uniform(*p["reorder_delay_us"]) * US
            send = packet["send_final"]
            sequence = packet["seq"]
            if sequence in both_lost or any(first <= send < last for first, last in blackouts):
                continue
            # Keep the line in packet order unless a draw below reorders it.
            nominal = max(send + base + jitter, nominal + 1)
            arrival = nominal + self.arrival_shift.get((line, venue, sequence), 0)
            fault = faults.get(sequence)
            if sequence in late:
                arrival += late[sequence]
            elif loss_draw < p["loss"][line] or reorder_draw < p["reorder"][line]:
                # Keep line events far enough apart that one reorder timeout covers each.
                if send - last_event < window:
                    self.note_move(f"line {line} packet {sequence}: loss or reorder draw "
                                   f"suppressed, too close to the previous one")
                else:
                    last_event = send
                    if loss_draw < p["loss"][line]:
                        continue
                    arrival += reorder_delay
            if fault:
                # A bad frame goes just ahead of the good copy, so the line keeps its packet.
                planned.append((arrival - 1, packet, fault))
            planned.append((arrival, packet, None))
            if repeat_draw < p["repeat"][line]:
                planned.append((arrival + p["repeat_delay_us"] * US, packet, None))

        planned.sort(key=lambda item: item[0])
        frames = []
        busy = -float("inf")
        for arrival, packet, fault in planned:
            venue_packet = self.stamp(packet, line)
            frame = self.frame_for(line, venue_packet, fault)
            start = max(arrival, busy)
            # Leave room for the slowest receive clock and the inter-frame gap.
            busy = start + formats.frame_wire_ns(len(frame), -250) + 12 * formats.TX_BYTE_NS * 1.001 + 16
            frames.append((int(round(start)), frame, packet["seq"], fault))
        return frames

    # events and configuration

    def config_writes(self):
        p = self.params
        writes = []
        for line in range(LINES):
            venue = formats.line_venue(line)
            enable = 1 if line in p["lines"] else 0
            writes.append((formats.reg_line_config(line), enable | (venue << 1)))
            offset = (p["offsets_ns"][venue] + p["offset_error_ns"][venue]) & MASK64
            writes.append((formats.reg_offset_lo(line), offset & MASK32))
            writes.append((formats.reg_offset_hi(line), offset >> 32))
            group, port = GROUPS[line]
            writes.append((formats.reg_group_addr(line, 0), formats.ip_int(group)))
            writes.append((formats.reg_group_port(line, 0), (1 << 16) | port))
            spare, spare_port = SPARE_GROUPS[line]
            writes.append((formats.reg_group_addr(line, 1), formats.ip_int(spare)))
            writes.append((formats.reg_group_port(line, 1), spare_port))
        for shard in range(formats.SHARDS):
            address = shard_address(shard)
            writes += [
                (formats.reg_shard_src_mac_hi(shard), address.src_mac >> 32),
                (formats.reg_shard_src_mac_lo(shard), address.src_mac & MASK32),
                (formats.reg_shard_dst_mac_hi(shard), address.dst_mac >> 32),
                (formats.reg_shard_dst_mac_lo(shard), address.dst_mac & MASK32),
                (formats.reg_shard_src_ip(shard), address.src_ip),
                (formats.reg_shard_dst_ip(shard), address.dst_ip),
                (formats.reg_shard_ports(shard), (address.src_port << 16) | address.dst_port),
            ]
        for name, address in REGISTER_NAMES.items():
            if name not in OPTIONAL_REGISTERS or name in p["registers"]:
                writes.append((address, self.register(name)))
        if p["pps_us"]:
            writes.append((formats.REG_TIME_SECONDS, self.seconds))
        return writes

    def events(self):
        p = self.params
        events = []
        for index, time_us in enumerate(p["pps_us"]):
            events.append(Event(int(time_us * US), "pps"))
        for item in p["pps_extra"]:
            # Edges placed by their local-time error against the loaded second.
            when = self.load_time + item["after_load_us"] * US
            events.append(Event(int(when), "pps"))
        for item in p["rearm"]:
            events.append(Event(int(item["write_us"] * US), "write",
                                (formats.REG_TIME_SECONDS, item.get("seconds", self.seconds))))
            events.append(Event(int(item["pps_us"] * US), "pps"))
        for line in p["lines"]:
            if p["ppm"][line]:
                events.append(Event(0, "ppm", (line, p["ppm"][line])))
        for item in p["drift"]:
            events.append(Event(int(item["at_us"] * US), "ppm", (item["line"], item["ppm"])))
        for index, reset in enumerate(p["resets"]):
            at = self.reset_time(index)
            events.append(Event(at, "reset", (reset["domain"], int(reset.get("duration_ns", 1000)))))
            if reset["domain"] == "tx" and p["pps_us"]:
                # Local time needs a fresh whole second after a tx reset.
                events.append(Event(at + 20 * US, "write", (formats.REG_TIME_SECONDS, self.seconds)))
                events.append(Event(at + 60 * US, "pps"))
        for drop in p["link_drops"]:
            events.append(Event(int(drop["start_us"] * US), "link_down", (drop["line"],)))
            events.append(Event(int(drop["end_us"] * US), "link_up", (drop["line"],)))
            line = drop["line"]
            middle = int((drop["start_us"] + drop["end_us"]) / 2 * US)
            # Write configuration and request counters while the receive clock is stopped.
            events.append(Event(middle, "write", (formats.REG_SNAPSHOT, 1)))
            events.append(Event(middle + 20 * US, "write",
                                (formats.reg_group_port(line, 0), (1 << 16) | GROUPS[line][1])))
            events.append(Event(middle + 30 * US, "write",
                                (formats.reg_offset_lo(line),
                                 (p["offsets_ns"][formats.line_venue(line)] +
                                  p["offset_error_ns"][formats.line_venue(line)]) & MASK32)))
        for move in self.shard_move_writes:
            events += move
        for flip in p["flips"]:
            venue = flip.get("venue", 0)
            instrument = self.pick(venue, flip)
            if flip["memory"] == "sram":
                # A slot is two beats at {slot, beat}. The spare key is taken at its home slot.
                address = self.flip_address(venue, instrument, flip)
                events.append(Event(int(flip["at_us"] * US), "flip",
                                    ("sram", address, *flip["bits"])))
            else:
                events.append(Event(int(flip["at_us"] * US), "flip",
                                    ("pool", instrument, flip["seq"], *flip["bits"])))
        for change in p["offset_changes"]:
            events += self.offset_writes(change)
        for index, item in enumerate(p["writes"]):
            events.append(Event(int(item["at_us"] * US) + self.write_shift.get(index, 0), "write",
                                (REGISTER_NAMES[item["register"]], item["value"])))
        return events

    def offset_writes(self, change):
        """OFFSET_LO and OFFSET_HI of one line, placed where no frame of the line starts
        within the reference model's guard of the delivery."""
        line = change["line"]
        starts = self.frame_starts[line]
        at = int(change["at_us"] * US)
        delivery = 2 * reference.SPI_WRITE_NS + reference.CONFIG_DELIVERY_NS
        while any(abs(start - at - delivery) < reference.GUARD_OFFSET_NS + 500 for start in starts):
            at += 500
            if at > change["at_us"] * US + 200 * US:
                raise RuntimeError(f"line {line}: no gap for an offset change near "
                                   f"{change['at_us']} us")
        offset = change["offset_ns"] & MASK64
        return [Event(at, "write", (formats.reg_offset_lo(line), offset & MASK32)),
                Event(at, "write", (formats.reg_offset_hi(line), offset >> 32))]

    def plan_shard_moves(self):
        p = self.params
        self.shard_move_writes = []
        for index, move in enumerate(p["shard_moves"]):
            venue = move.get("venue", 0)
            chosen = self.instrument_ids[venue][1:1 + move["instruments"]]
            at = int(move["at_us"] * US)
            writes = []
            for instrument in chosen:
                key = formats.key_of(venue, instrument)
                table_index = formats.shard_index(key)
                new_shard = (table_index + 1 + index) & 3
                writes.append(Event(at, "write", (formats.REG_SHARD_INDEX, table_index)))
                writes.append(Event(at, "write", (formats.REG_SHARD_DATA, new_shard)))
            self.shard_move_writes.append(writes)

    # build and fix

    def note_move(self, text):
        if text not in self.moves:
            self.moves.append(text)

    def build(self, duration_ns=None):
        p = self.params
        self.instrument_ids = [[], []]
        self.both_lost = [set(), set()]
        self.late_named = [{}, {}]
        self.plan_windows()
        for venue in range(2):
            self.plan_instruments(venue)
        self.plan_preload()
        venue_packets = [[], []]
        for venue in range(2):
            if not self.venue_active(venue):
                continue
            venue_packets[venue] = self.venue_messages(venue)
            rng = self.rng("both", venue)
            for packet in venue_packets[venue]:
                if rng.random() < p["loss_both"][venue]:
                    self.both_lost[venue].add(packet["seq"])
            self.apply_windows(venue, venue_packets[venue])
        self.plan_shard_moves()

        session = Session({})
        session.preload_table = self.preload_table
        session.config = self.config_writes()
        self.frame_index = [[] for _ in range(LINES)]
        self.frame_starts = [[] for _ in range(LINES)]
        last_arrival = 0
        for line in range(LINES):
            if line not in p["lines"]:
                continue
            frames = self.deliver(line, venue_packets[formats.line_venue(line)])
            session.frames[line] = [(start, frame) for start, frame, _, _ in frames]
            session.leads[line] = {index: BAD_LEADS[fault]
                                   for index, (_, _, _, fault) in enumerate(frames)
                                   if fault in BAD_LEADS}
            self.frame_starts[line] = [start for start, _, _, _ in frames]
            self.frame_index[line] = [(sequence, fault) for _, _, sequence, fault in frames]
            if frames:
                last_arrival = max(last_arrival, frames[-1][0])
        session.events = sorted(self.events(), key=lambda event: event.time_ns)
        self.venue_packets = venue_packets
        horizon = max([last_arrival] + [event.time_ns for event in session.events])
        session.meta = {"duration_ns": int(duration_ns or horizon + 6 * self.gap_timeout + 2_000_000),
                        "sweep_ns": self.sweep_ns}
        if self.preload_words:
            session.meta["preload"] = {"file": PRELOAD_FILE, "slots": len(self.preload_words) // 2}
        return session

    def send_time(self, venue, sequence):
        for packet in self.venue_packets[venue]:
            if packet["seq"] == sequence:
                return packet["send_final"]
        return None

    def fix(self, violation):
        """Turn one guard violation into a move; return False when it cannot be fixed."""
        if violation.kind in ("reorder timeout",) and violation.venue is not None:
            key = (violation.line, violation.venue, violation.packet_seq)
            self.arrival_shift[key] = self.arrival_shift.get(key, 0) + violation.delay_ns
            self.note_move(f"line {violation.line} packet {violation.packet_seq}: arrival moved "
                           f"{violation.delay_ns / US:+.0f} us ({violation.kind})")
            return True
        if violation.venue is not None and violation.packet_seq is not None:
            send = self.send_time(violation.venue, violation.packet_seq)
            if send is None:
                return False
            delay = int(max(violation.delay_ns, 5 * US))
            pauses = self.pauses[violation.venue]
            pauses[violation.packet_seq] = pauses.get(violation.packet_seq, 0) + delay
            self.note_move(f"venue {'XY'[violation.venue]} packet {violation.packet_seq} and the "
                           f"traffic after it: {delay / US:.0f} us later ({violation.kind})")
            return True
        if violation.kind == "recovery write":
            for index, item in enumerate(self.params["writes"]):
                at = int(item["at_us"] * US) + self.write_shift.get(index, 0)
                if item["register"] == "SNAPSHOT_RECOVERY" and at == violation.time_ns:
                    self.write_shift[index] = self.write_shift.get(index, 0) + 20 * US
                    self.note_move(f"SNAPSHOT_RECOVERY write {index} moved 20 us later")
                    return True
        if violation.kind in ("tx reset", "state reset", "rx reset"):
            for index, reset in enumerate(self.params["resets"]):
                if abs(self.reset_time(index) - violation.time_ns) < 100 * US:
                    self.event_shift[index] = self.event_shift.get(index, 0) + 20 * US
                    self.note_move(f"reset {index} ({reset['domain']}) moved 20 us later")
                    return True
        return False

    def generate(self):
        rounds = self.params["max_fix_rounds"]
        for round_number in range(rounds + 1):
            session = self.build()
            prediction = reference.simulate(session)
            if not prediction.violations:
                break
            fixed = 0
            seen = set()
            paused = [[], []]
            ordered = sorted(prediction.violations, key=lambda item: (
                item.venue is None, item.venue or 0, item.packet_seq or 0))
            for violation in ordered:
                signature = (violation.kind, violation.venue, violation.packet_seq, violation.line)
                if signature in seen:
                    continue
                seen.add(signature)
                # A pause already taken a few packets earlier shifts this one as well.
                if violation.kind != "reorder timeout" and violation.venue is not None and any(
                        0 <= violation.packet_seq - sequence <= 8
                        for sequence in paused[violation.venue]):
                    continue
                if self.fix(violation):
                    fixed += 1
                    if violation.venue is not None:
                        paused[violation.venue].append(violation.packet_seq)
            self.log(f"gen: round {round_number}: {len(prediction.violations)} guard violations, "
                     f"{fixed} moves")
            if not fixed:
                break
        if prediction.violations:
            details = "\n  ".join(violation.text() for violation in prediction.violations[:10])
            raise RuntimeError(f"session {self.params['name']}: guard violations remain after "
                               f"{round_number} rounds:\n  {details}")

        # Trim the session to its last activity.
        end = max(prediction.last_activity_ns,
                  max((frames[-1][0] for frames in session.frames if frames), default=0),
                  max((event.time_ns for event in session.events), default=0))
        duration = int((end + 200 * US) // (10 * US) * (10 * US))
        session.meta["duration_ns"] = duration
        return session, prediction


def generate(name, out_dir, seed=None, log=print):
    params = load_definition(name)
    if seed is not None:
        params["seed"] = seed
    log(f"gen: session {params['name']} seed {params['seed']}")
    generator = Generator(params, params["seed"], log)
    session, prediction = generator.generate()
    faults = {}
    for line in range(LINES):
        for _, fault in generator.frame_index[line]:
            if fault:
                faults.setdefault(f"line{line}", []).append(fault)
    messages = sum(len(packet["messages"]) for packets in generator.venue_packets
                   for packet in packets)
    session.meta.update({
        "name": params["name"],
        "seed": params["seed"],
        "ci": params["ci"],
        "description": params["description"],
        "parameters": {key: value for key, value in params.items()
                       if key not in ("name", "seed", "ci", "description")},
        "time_seconds": params["time_seconds"],
        "venue_messages": messages,
        "line_frames": [len(frames) for frames in session.frames],
        "bad_frames": faults,
        "moves": generator.moves,
    })
    # Remove results of an earlier session in the same folder, so that none is judged again.
    for stale in ("expected", "captured"):
        folder = os.path.join(out_dir, stale)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
            log(f"gen: removed the old {stale}/")
    save(session, out_dir)
    if generator.preload_words:
        write_preload(os.path.join(out_dir, PRELOAD_FILE), generator.preload_words)
        log(f"gen: {len(generator.preload_words) // 2} slots preloaded in {PRELOAD_FILE}")
    log(f"gen: {messages} venue messages, frames per line {session.meta['line_frames']}, "
        f"{len(session.events)} events, {session.meta['duration_ns'] / US:.0f} us")
    for move in generator.moves[:20]:
        log(f"gen: moved: {move}")
    if len(generator.moves) > 20:
        log(f"gen: moved: {len(generator.moves) - 20} more, listed in session.json")
    return session
