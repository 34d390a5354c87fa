from dataclasses import dataclass, field

import numpy as np

from . import slot
from .limiter import Limiter, signed

ID_VALUE = 0x534C5458

# address: (name, write mask, reset value), None mask for read-only
REGISTERS = {
    0x000: ("ID", None, ID_VALUE),
    0x004: ("SL_CONFIG", 0x071F3F7F, 0x020A3B0A),
    0x008: ("DMRS_ID", 0x0000FFFF, 0),
    0x00C: ("CBR_CONFIG", 0x00FFFFFF, 0x0064FD80),
    0x010: ("CR_CONFIG", 0x000007FF, 0x000003E8),
    0x014: ("POWER_CONFIG", 0x0FFF7FFF, 0x00B87D30),
    0x018: ("PATHLOSS", 0x000007FF, 0),
    0x01C: ("LIMIT_INDEX", 0x0000007F, 0),
    0x020: ("LIMIT_LO", 0xFFFFFFFF, 0),
    0x024: ("LIMIT_HI", 0xFFFFFFFF, 0),
    0x028: ("STATUS", None, 0),
    0x02C: ("CBR_STATUS", None, 0),
    0x030: ("CR_STATUS", None, 0),
    0x034: ("TB_COUNT", None, 0),
    0x038: ("DROP_COUNT", None, 0),
    0x03C: ("POOL_PRB", 0x00000FFF, 0),
}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}

# The S-RSSI port cannot tell the tail of a slot cut by a core reset from a new
# slot, so after every core reset, power-up included, it drops beats up to and
# including the next tlast.
RSSI_RESYNC_AFTER_RESET = True


class Registers:
    def __init__(self):
        self.value = {address: reset for address, (_, _, reset) in REGISTERS.items()}

    def __getitem__(self, name):
        return self.value[ADDRESS[name]]

    def field(self, name, low, width):
        return (self[name] >> low) & ((1 << width) - 1)

    @property
    def subch_size(self):
        return self.field("SL_CONFIG", 0, 7)

    @property
    def pool_subch(self):
        return self.field("SL_CONFIG", 8, 5)

    @property
    def pscch_len(self):
        return 3 if self.field("SL_CONFIG", 13, 1) else 2

    @property
    def pscch_prb(self):
        return self.field("SL_CONFIG", 16, 5)

    @property
    def dmrs_count(self):
        return self.field("SL_CONFIG", 24, 3)

    @property
    def rssi_threshold(self):
        return signed(self["CBR_CONFIG"], 16)

    @property
    def cbr_window(self):
        return self.field("CBR_CONFIG", 16, 8)

    @property
    def cr_window(self):
        return self.field("CR_CONFIG", 0, 11)

    @property
    def p0(self):
        return signed(self["POWER_CONFIG"], 12)

    @property
    def alpha(self):
        return self.field("POWER_CONFIG", 12, 3)

    @property
    def p_max(self):
        return signed(self["POWER_CONFIG"] >> 16, 12)

    @property
    def pathloss(self):
        return self.field("PATHLOSS", 0, 11)

    def slot_config(self):
        return slot.Config(subch_size=self.subch_size, pool_subch=self.pool_subch,
                           pscch_len=self.pscch_len, pscch_prb=self.pscch_prb,
                           dmrs_count=self.dmrs_count, dmrs_id=self.field("DMRS_ID", 0, 16),
                           pool_prb=self.field("POOL_PRB", 0, 12))


@dataclass
class TransportBlock:
    desc: slot.Descriptor
    config: slot.Config
    data: bytearray = field(default_factory=bytearray)
    complete: bool = False
    dropped: bool = False

    def bits(self):
        return np.unpackbits(np.frombuffer(bytes(self.data), dtype=np.uint8))[:self.desc.tbs]


@dataclass
class SciPacket:
    tag: int
    m_sci2: int
    sci1: list = field(default_factory=list)
    sci2: list = field(default_factory=list)
    complete: bool = False
    dropped: bool = False

    @staticmethod
    def _bits(words, count):
        bits = [(word >> i) & 1 for word in words for i in range(32)]
        if len(bits) < count:
            raise ValueError(f"SCI part has {len(bits)} bits, {count} needed")
        return np.array(bits[:count], dtype=np.uint8)

    def sci1_bits(self, count):
        return self._bits(self.sci1, count)

    def sci2_bits(self):
        return self._bits(self.sci2, self.m_sci2)


@dataclass
class Job:
    tb: TransportBlock
    sci: SciPacket
    done: bool = False


class Block:
    """Whole-block model, fed in the order of the testbench steps."""

    def __init__(self):
        self.table = [None] * 128
        self.limiter = Limiter()
        self.re_slots = []
        self.lim_words = []
        self.slot_info = []
        self.core_reset()

    # reset
    def core_reset(self):
        self.regs = Registers()
        self.limiter.reset()
        self.limiter.load_cache(self.table)
        self.tb_count = 0
        self.drop_count = 0
        self.tb_current = None
        self.sci_current = None
        self.rssi_synced = not RSSI_RESYNC_AFTER_RESET
        self.rssi_index = 0
        self.rssi_flags = 0
        self.descriptors = []
        self.headers = []
        self.jobs = []

    # registers
    def write(self, address, data):
        if address not in REGISTERS:
            return
        name, mask, _ = REGISTERS[address]
        if mask is None:
            return
        if name == "LIMIT_HI":
            index = self.regs.field("LIMIT_INDEX", 0, 7)
            self.table[index] = (data & 0xFFFFFFFF) << 32 | self.regs["LIMIT_LO"]
            self.limiter.table_written(index, self.table)
            return
        self.regs.value[address] = data & mask

    def read(self, address):
        if address not in REGISTERS:
            return 0
        name = REGISTERS[address][0]
        if name == "LIMIT_HI":
            return 0
        if name == "STATUS":
            return 1
        if name == "CBR_STATUS":
            return self.limiter.cbr_range | (self.limiter.busy & 0xFFFF) << 8
        if name == "CR_STATUS":
            return self.limiter.cr(self.regs)
        if name == "TB_COUNT":
            return self.tb_count & 0xFFFFFFFF
        if name == "DROP_COUNT":
            return self.drop_count & 0xFFFFFFFF
        return self.regs.value[address]

    # s-rssi
    def rssi(self, beats):
        """S-RSSI beats (tdata, tlast), subchannel 0 first; tlast closes a slot."""
        for tdata, tlast in beats:
            if not self.rssi_synced:
                self.rssi_synced = bool(tlast)
                continue
            self.rssi_flags |= self.limiter.busy_flag(self.rssi_index, tdata & 0xFFFF, self.regs)
            self.rssi_index += 1
            if tlast:
                self.limiter.close_slot(self.rssi_flags, self.regs, self.table)
                self.rssi_index = 0
                self.rssi_flags = 0

    # tb and sci ports
    def send(self, tb_beats=(), sci_beats=()):
        """One step of TB beats and SCI beats that start together."""
        for beat in tb_beats:
            self._tb_beat(*beat)
        for beat in sci_beats:
            self._sci_beat(*beat)
        self._pair()
        self._run_jobs()

    def _tb_beat(self, tdata, tkeep, tuser, tlast):
        if self.tb_current is None:
            if not tuser & 1:
                return
            desc = slot.Descriptor.unpack(tuser)
            self.tb_count += 1
            self.lim_words.append(self.limiter.descriptor(desc, self.regs))
            self.tb_current = TransportBlock(desc=desc, config=self.regs.slot_config())
            self.descriptors.append(self.tb_current)
        elif tuser & 1:
            raise ValueError("start beat inside a TB")
        tb = self.tb_current
        valid = bin(tkeep & 0xFFFF).count("1")
        if tkeep != (1 << valid) - 1 or (valid != 16 and not tlast):
            raise ValueError("tkeep must mark bytes from byte 0, all of them before the last beat")
        tb.data += tdata.to_bytes(16, "little")[:valid]
        if tlast:
            expected = -(-tb.desc.tbs // 128)
            if len(tb.data) != tb.desc.tbs // 8 or -(-len(tb.data) // 16) != expected:
                raise ValueError("TB length differs from its descriptor")
            tb.complete = True
            self.tb_current = None

    def _sci_beat(self, tdata, tuser, tlast):
        if tuser & 1:
            if self.sci_current is not None:
                raise ValueError("SCI header inside a packet")
            self.sci_current = SciPacket(tag=tdata & 0xF, m_sci2=(tdata >> 16) & 0xFFFF)
            self.headers.append(self.sci_current)
        elif self.sci_current is None:
            return
        else:
            part = self.sci_current.sci2 if tuser & 2 else self.sci_current.sci1
            part.append(tdata & 0xFFFFFFFF)
        if tlast:
            self.sci_current.complete = True
            self.sci_current = None

    def _pair(self):
        while self.descriptors and self.headers:
            tb, sci = self.descriptors[0], self.headers[0]
            if tb.desc.tag == sci.tag:
                self.descriptors.pop(0)
                self.headers.pop(0)
                self.jobs.append(Job(tb=tb, sci=sci))
                continue
            # the head with the older tag goes, whichever arrived first
            if 1 <= (sci.tag - tb.desc.tag) % 16 <= 8:
                tb.dropped = True
                self.descriptors.pop(0)
            else:
                sci.dropped = True
                self.headers.pop(0)
            self.drop_count += 1

    def _run_jobs(self):
        while self.jobs and self.jobs[0].tb.complete and self.jobs[0].sci.complete:
            job = self.jobs.pop(0)
            tb, sci = job.tb, job.sci
            cfg = tb.config
            result = slot.build(cfg, tb.desc, sci.sci1_bits(cfg.sci1_bits), sci.sci2_bits(),
                                tb.bits())
            self.re_slots.append(slot.beats(result))
            self.slot_info.append((tb.desc, cfg, result.g, result.coding))

    # outputs
    @property
    def re_count(self):
        return sum(len(tdata) for tdata, _, _ in self.re_slots)

    @property
    def lim_count(self):
        return len(self.lim_words)
