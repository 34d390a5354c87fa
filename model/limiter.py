import math

CBR_DEPTH = 256
CR_DEPTH = 2048
OWN_SATURATION = 255
CR_SATURATION = 2047
SUBCHANNELS = 27

# alpha codes 0 to 7 in tenths
ALPHA_TENTHS = (0, 4, 5, 6, 7, 8, 9, 10)

# round(64 x 10 log10(2 M)) for M = 0 .. 275, entry 0 unused
LOG_TABLE = [0] + [int(math.floor(640 * math.log10(2 * m) + 0.5)) for m in range(1, 276)]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def entry_fields(entry):
    return {
        "max_mcs": entry & 0x1F,
        "max_subch": (entry >> 5) & 0x1F,
        "max_power": signed(entry >> 10, 12),
        "cr_limit": (entry >> 22) & 0x3FF,
    }


def open_loop_power(p0, alpha_code, pathloss, m_rb):
    """P in 1/8 dBm: exact sum in 1/64 dB, rounded to nearest 1/8 dB, halves upward."""
    alpha_term = (ALPHA_TENTHS[alpha_code] * 8 * pathloss + 5) // 10
    total = 8 * p0 + LOG_TABLE[m_rb] + alpha_term
    return (total + 4) >> 3


class Limiter:
    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: both histories cleared, cache of range 0 to be loaded."""
        self.cbr_history = [0] * CBR_DEPTH
        self.cr_history = [0] * CR_DEPTH
        self.slots = 0
        self.busy = 0
        self.own = 0
        self.own_current = 0
        self.cbr_range = 0
        self.cache = None

    def load_cache(self, table):
        self.cache = [table[priority * 16 + self.cbr_range] for priority in range(8)]

    def table_written(self, index, table):
        if index % 16 == self.cbr_range:
            self.load_cache(table)

    @staticmethod
    def busy_flag(subch, value, regs):
        """Busy flag of one S-RSSI beat, from the registers as the beat is taken."""
        in_pool = subch < min(SUBCHANNELS, regs.pool_subch)
        return int(in_pool and signed(value, 16) > regs.rssi_threshold) << subch

    def close_slot(self, flags, regs, table):
        window = regs.cbr_window
        cr_window = regs.cr_window
        if not 1 <= window <= 255 or not 1 <= cr_window <= 2000 or regs.pool_subch == 0:
            raise ValueError("CBR_WINDOW, CR_WINDOW or POOL_SUBCH out of range")

        # cbr
        index = self.slots % CBR_DEPTH
        leaving = self.cbr_history[(index - window) % CBR_DEPTH]
        self.busy += bin(flags).count("1") - bin(leaving).count("1")
        self.cbr_history[index] = flags

        # own use
        index = self.slots % CR_DEPTH
        self.own += self.own_current - self.cr_history[(index - cr_window) % CR_DEPTH]
        self.cr_history[index] = self.own_current
        self.own_current = 0
        self.slots += 1

        new_range = min(15, 16 * self.busy // (window * regs.pool_subch))
        if new_range != self.cbr_range:
            self.cbr_range = new_range
            self.load_cache(table)

    def cr(self, regs):
        return min(CR_SATURATION, 1024 * self.own // (regs.cr_window * regs.pool_subch))

    def descriptor(self, desc, regs):
        """Limits word of one accepted descriptor."""
        entry = self.cache[desc.priority]
        if entry is None:
            raise ValueError(f"limit table entry {desc.priority * 16 + self.cbr_range} never written")
        limit = entry_fields(entry)

        m_rb = desc.num_subch * regs.subch_size
        p = open_loop_power(regs.p0, regs.alpha, regs.pathloss, m_rb)
        power = min(p, limit["max_power"], regs.p_max)
        cr = self.cr(regs)

        mcs_over = desc.mcs > limit["max_mcs"]
        subch_over = desc.num_subch > limit["max_subch"]
        power_over = p > limit["max_power"]
        cr_over = cr > limit["cr_limit"]

        self.own_current = min(OWN_SATURATION, self.own_current + desc.num_subch)

        return (min(desc.mcs, limit["max_mcs"])
                | min(desc.num_subch, limit["max_subch"]) << 5
                | (power & 0xFFF) << 10
                | self.cbr_range << 22
                | desc.priority << 26
                | mcs_over << 29
                | subch_over << 30
                | power_over << 31
                | cr_over << 32
                | desc.tag << 33)
