import pathlib
import sys
from decimal import Decimal, getcontext

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import ports, slot  # noqa: E402
from model.block import ADDRESS, Block  # noqa: E402
from model.limiter import LOG_TABLE, open_loop_power  # noqa: E402


def entry(max_mcs, max_subch, max_power, cr_limit):
    return max_mcs | max_subch << 5 | (max_power & 0xFFF) << 10 | cr_limit << 22


def write_entry(block, index, value):
    block.write(ADDRESS["LIMIT_INDEX"], index)
    block.write(ADDRESS["LIMIT_LO"], value & 0xFFFFFFFF)
    block.write(ADDRESS["LIMIT_HI"], value >> 32)


def fill_table(block, value):
    for index in range(128):
        write_entry(block, index, value)


def fields(word):
    power = (word >> 10) & 0xFFF
    return {
        "mcs": word & 0x1F, "num_subch": (word >> 5) & 0x1F,
        "power": power - 0x1000 if power & 0x800 else power,
        "cbr_range": (word >> 22) & 0xF, "priority": (word >> 26) & 7,
        "mcs_over": (word >> 29) & 1, "subch_over": (word >> 30) & 1,
        "power_over": (word >> 31) & 1, "cr_over": (word >> 32) & 1,
        "tag": (word >> 33) & 0xF, "reserved": word >> 37,
    }


def descriptor(tag=1, mcs=4, num_subch=1, priority=0, tbs=128, start_subch=0):
    return slot.Descriptor(tag=tag, mcs=mcs, rv=0, start_subch=start_subch, num_subch=num_subch,
                           priority=priority, tbs=tbs, n_id=99, slot=0)


def send_descriptor(block, desc):
    """One TB with no SCI packet, to read its limits word only."""
    block.send(ports.tb_beats(desc, bytes(desc.tbs // 8)))
    return fields(block.lim_words[-1])


def test_log_table_exact():
    getcontext().prec = 40
    for m in range(1, 276):
        exact = Decimal(640) * (Decimal(2 * m).ln() / Decimal(10).ln())
        floor = exact.to_integral_value(rounding="ROUND_FLOOR")
        assert exact - floor != Decimal("0.5")
        assert LOG_TABLE[m] == int(floor) + (exact - floor > Decimal("0.5"))


def test_power_rounding_halves_upward():
    # m_rb 5 gives exactly 10 dB (640), so the sum is set by P0 and PL alone
    assert LOG_TABLE[5] == 640
    assert open_loop_power(0, 0, 0, 5) == 80
    # alpha 1: PL 1/8 dB adds 8/64; alpha 0.5 and PL 1 adds round(4) = 4/64, a half step
    assert open_loop_power(0, 2, 1, 5) == 81
    assert open_loop_power(-81, 2, 1, 5) == 0
    # alpha 0.4, PL 5: 16/64 exactly
    assert open_loop_power(0, 1, 5, 5) == 82
    # alpha 0.7, PL 3: 16.8 rounds to 17/64, 657/8 = 82.1 rounds to 82
    assert open_loop_power(0, 4, 3, 5) == 82
    # negative sums round toward the higher value on a half
    assert open_loop_power(-100, 2, 1, 5) == -19


def test_table_entry_below_descriptor():
    block = Block()
    fill_table(block, entry(27, 27, 200, 1023))
    write_entry(block, 3 * 16, entry(10, 2, -40, 1023))
    block.write(ADDRESS["PATHLOSS"], 8 * 100)
    word = send_descriptor(block, descriptor(tag=9, mcs=20, num_subch=4, priority=3))
    assert (word["mcs"], word["num_subch"], word["power"]) == (10, 2, -40)
    assert (word["mcs_over"], word["subch_over"], word["power_over"], word["cr_over"]) == (1, 1, 1, 0)
    assert (word["priority"], word["tag"], word["cbr_range"], word["reserved"]) == (3, 9, 0, 0)

    # equal values are not over the limit
    word = send_descriptor(block, descriptor(tag=2, mcs=10, num_subch=2, priority=3))
    assert (word["mcs_over"], word["subch_over"]) == (0, 0)


def test_power_clamped_by_p_max_without_flag():
    block = Block()
    fill_table(block, entry(27, 27, 2000, 1023))
    block.write(ADDRESS["POWER_CONFIG"], 40 << 16 | 7 << 12 | (-80 & 0xFFF))
    block.write(ADDRESS["PATHLOSS"], 8 * 120)
    word = send_descriptor(block, descriptor(num_subch=2))
    assert word["power"] == 40 and word["power_over"] == 0


def test_staged_entry_halves():
    block = Block()
    fill_table(block, entry(27, 27, 200, 1023))
    block.write(ADDRESS["LIMIT_INDEX"], 0)
    new = entry(5, 1, 8, 1023)
    block.write(ADDRESS["LIMIT_LO"], new & 0xFFFFFFFF)
    assert send_descriptor(block, descriptor(mcs=9))["mcs"] == 9
    block.write(ADDRESS["LIMIT_HI"], new >> 32)
    assert send_descriptor(block, descriptor(mcs=9))["mcs"] == 5


def _rssi(block, busy, pool):
    values = [-400 if index < busy else -900 for index in range(pool)]
    block.rssi(ports.rssi_beats(values))


def _prime(block, pool):
    # the first slot after a reset only aligns the port
    _rssi(block, 0, pool)
    assert block.limiter.slots == 0


def test_cbr_range_and_cache():
    block = Block()
    fill_table(block, entry(27, 27, 200, 1023))
    for cbr_range in range(16):
        write_entry(block, 16 + cbr_range, entry(cbr_range, 27, 200, 1023))
    block.write(ADDRESS["SL_CONFIG"], (block.read(ADDRESS["SL_CONFIG"]) & ~0x1F00) | 4 << 8)
    block.write(ADDRESS["CBR_CONFIG"], 2 << 16 | (-640 & 0xFFFF))
    _prime(block, 4)

    # window 2 slots of 4 subchannels: range = floor(16 busy / 8)
    expected = []
    for busy in (1, 3, 4, 0, 0, 2):
        _rssi(block, busy, 4)
        expected.append(busy)
        window = sum(expected[-2:])
        assert block.limiter.busy == window
        word = send_descriptor(block, descriptor(mcs=27, priority=1))
        assert word["cbr_range"] == min(15, 2 * window)
        assert word["mcs"] == min(15, 2 * window)


def test_rssi_threshold_is_strict():
    block = Block()
    block.write(ADDRESS["CBR_CONFIG"], 1 << 16 | (-640 & 0xFFFF))
    _prime(block, 27)
    block.rssi(ports.rssi_beats([-640] * 27))
    assert block.limiter.busy == 0
    block.rssi(ports.rssi_beats([-639] * 27))
    assert block.limiter.busy == 27


def test_cr_from_own_use():
    block = Block()
    fill_table(block, entry(27, 27, 200, 100))
    block.write(ADDRESS["CR_CONFIG"], 4)
    block.write(ADDRESS["SL_CONFIG"], (block.read(ADDRESS["SL_CONFIG"]) & ~0x1F00) | 10 << 8)
    block.write(ADDRESS["CBR_CONFIG"], 100 << 16 | 0x7FFF)
    _prime(block, 10)
    own = []
    for count in (3, 0, 5, 1, 2):
        word = send_descriptor(block, descriptor(num_subch=count or 1))
        window = sum(own[-4:])
        assert block.limiter.cr(block.regs) == 1024 * window // 40
        assert word["cr_over"] == int(1024 * window // 40 > 100)
        _rssi(block, 0, 10)
        own.append(count or 1)


def test_own_use_saturates():
    block = Block()
    fill_table(block, entry(27, 27, 200, 1023))
    for _ in range(12):
        send_descriptor(block, descriptor(num_subch=27))
    assert block.limiter.own_current == 255


def _tb(tag, rng, cfg):
    desc = descriptor(tag=tag, mcs=2, tbs=256)
    payload = rng.integers(0, 256, 32, dtype=np.uint8).tobytes()
    sci = ports.sci_beats(tag, rng.integers(0, 2, cfg.sci1_bits), rng.integers(0, 2, 100))
    return ports.tb_beats(desc, payload), sci


def test_pairing_drops_older_head():
    rng = np.random.default_rng(1)
    block = Block()
    fill_table(block, entry(27, 27, 200, 1023))
    cfg = block.regs.slot_config()

    # sci packet without its tb
    tb5, sci5 = _tb(5, rng, cfg)
    block.send((), sci5)
    tb6, sci6 = _tb(6, rng, cfg)
    block.send(tb6, sci6)
    assert block.drop_count == 1 and len(block.re_slots) == 1

    # tb without its sci packet
    tb7, _ = _tb(7, rng, cfg)
    block.send(tb7, ())
    tb8, sci8 = _tb(8, rng, cfg)
    block.send(tb8, sci8)
    assert block.drop_count == 2 and len(block.re_slots) == 2
    assert [fields(w)["tag"] for w in block.lim_words] == [6, 7, 8]
    assert block.tb_count == 3

    # heads that start together: the older tag is dropped
    tb9, _ = _tb(9, rng, cfg)
    tb10, sci10 = _tb(10, rng, cfg)
    block.send(tb9, sci10)
    assert block.drop_count == 3
    block.send(tb10, ())
    assert block.drop_count == 3 and len(block.re_slots) == 3

    _, sci11 = _tb(11, rng, cfg)
    tb12, sci12 = _tb(12, rng, cfg)
    block.send(tb12, sci11)
    assert block.drop_count == 4
    block.send((), sci12)
    assert block.drop_count == 4 and len(block.re_slots) == 4
    assert [fields(w)["tag"] for w in block.lim_words] == [6, 7, 8, 9, 10, 12]


def test_reset_mid_tb():
    rng = np.random.default_rng(2)
    block = Block()
    fill_table(block, entry(27, 27, 200, 1023))
    cfg = block.regs.slot_config()
    desc = descriptor(tag=3, mcs=2, tbs=1024)
    beats = ports.tb_beats(desc, rng.integers(0, 256, 128, dtype=np.uint8).tobytes())
    sci = ports.sci_beats(3, rng.integers(0, 2, cfg.sci1_bits), rng.integers(0, 2, 100))
    block.send(beats[:3], sci)
    assert block.lim_count == 1
    block.write(ADDRESS["DMRS_ID"], 55)
    block.core_reset()
    assert block.read(ADDRESS["DMRS_ID"]) == 0 and block.tb_count == 0
    block.send(beats[3:], sci[5:])
    assert block.lim_count == 1 and not block.re_slots
    tb4, sci4 = _tb(4, rng, cfg)
    block.send(tb4, sci4)
    assert block.lim_count == 2 and len(block.re_slots) == 1


def test_register_reset_values_and_masks():
    block = Block()
    regs = block.regs
    assert (regs.subch_size, regs.pool_subch, regs.pscch_len, regs.pscch_prb, regs.dmrs_count) == (10, 27, 3, 10, 2)
    assert (regs.rssi_threshold, regs.cbr_window, regs.cr_window) == (-640, 100, 1000)
    assert (regs.p0, regs.alpha, regs.p_max, regs.pathloss) == (-720, 7, 184, 0)
    assert block.read(ADDRESS["ID"]) == 0x534C5458
    block.write(ADDRESS["ID"], 0)
    block.write(ADDRESS["SL_CONFIG"], 0xFFFFFFFF)
    assert block.read(ADDRESS["ID"]) == 0x534C5458
    assert block.read(ADDRESS["SL_CONFIG"]) == 0x071F3F7F
    assert block.read(0x100) == 0


def test_rssi_port_realigns_after_reset():
    block = Block()
    block.write(ADDRESS["CBR_CONFIG"], 1 << 16 | (-640 & 0xFFFF))
    busy = ports.rssi_beats([-100] * 27)
    block.rssi(busy)
    assert block.limiter.slots == 0
    block.rssi(busy)
    assert block.limiter.slots == 1 and block.limiter.busy == 27

    # a slot cut by the reset: its tail is dropped up to its tlast
    block.rssi(busy[:9])
    block.core_reset()
    block.write(ADDRESS["CBR_CONFIG"], 1 << 16 | (-640 & 0xFFFF))
    block.rssi(busy[9:])
    assert block.limiter.slots == 0
    block.rssi(busy)
    assert block.limiter.slots == 1 and block.limiter.busy == 27
