#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# selftest.py : unit checks of the Duskwing reference model
# ------------------------------------------------------------------------------

import cmath
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import duskwing_model as dm

# ------------------------------------------------------------------------------
# Reference path
# ------------------------------------------------------------------------------

def test_farrow_saturates_at_half_sample():
    dm.RANGE_EVENTS.clear()
    assert dm.farrow(-32768, 32767, 32767, -32768, 32) == 32767
    assert dm.farrow(32767, -32768, -32768, 32767, 32) == -32768
    assert dm.RANGE_EVENTS["farrow"] == 2


def test_farrow_weights():
    assert dm.farrow(0, 64, 64, 0, 32) == 72
    assert dm.farrow(100, -200, 300, 50, 0) == -200
    assert dm.farrow(1000, 1000, 1000, 1000, 17) == 1000


def test_coarse_delay_window():
    path = dm.ReferencePath(coarse=2, fine=0)
    outputs = [path.accept(dm.pack((10 * (m + 1), -m))) for m in range(6)]
    assert outputs[:2] == [None, None]
    assert outputs[2] == (0, 0)
    assert outputs[3] == (10, 0)
    assert outputs[5] == (30, -2)

# ------------------------------------------------------------------------------
# Slice arithmetic
# ------------------------------------------------------------------------------

def test_quarter_sine_table():
    assert dm.QUARTER_SINE[0] == 0
    assert dm.QUARTER_SINE[128] == 23170
    assert dm.QUARTER_SINE[256] == 32767
    assert dm.sine(512) == 0
    assert dm.sine(768) == -32767
    assert dm.cosine(0) == 32767
    assert dm.cosine(512) == -32767


def test_mixer_uses_headroom_at_45_degrees():
    v_i, v_q = dm.mix((32767, 32767), 1 << 29)
    assert (v_i, v_q) == (46338, 0)
    assert dm.mix((1000, 0), 0) == (999, 0)


def test_decimator_unity_dc_gain():
    canceller = dm.CancellerSlice(nco_step=0, mu=0, epsilon=1)
    for _ in range(16):
        canceller.reference((32767, -32768))
    assert sum(dm.H_DECIMATOR) == 512
    assert canceller.decimate() == (32766, -32767)


def test_reciprocal_and_step():
    assert dm.reciprocal(2 ** 20 - 1, 1) == (65536, 20)
    assert dm.reciprocal(0, 0) == (65536, 0)
    assert dm.reciprocal(3, 0) == (43690, 1)
    q, z = dm.reciprocal(2 ** 30 - 1, 1)
    assert (q, z) == (65536, 30)
    assert dm.step((100, -100), 32768, q, z) == (25600, -25600)
    assert dm.step((32767, -32768), 65535, 65536, 0) == (8388607, -8388608)


def test_update_lands_two_frames_later():
    canceller = dm.CancellerSlice(nco_step=0, mu=16384, epsilon=1)
    for _ in range(16):
        canceller.reference((8000, 3000))
    canceller.frame(dm.pack((500, 500)), adapt=1)
    canceller.frame(dm.pack((500, 500)), adapt=1)
    assert all(tap == (0, 0) for tap in canceller.taps)
    canceller.frame(dm.pack((500, 500)), adapt=1)
    assert canceller.taps[0] != (0, 0)
    assert canceller.taps[1] == (0, 0)
    canceller.frame(dm.pack((500, 500)), adapt=1)
    assert canceller.taps[1] != (0, 0)
    assert canceller.taps[2] == (0, 0)


def test_nlms_converges_on_leakage_channel():
    rng = random.Random(7)
    channel = [cmath.rect(0.5, 0.4), cmath.rect(0.2, -1.1), cmath.rect(0.08, 2.0)]
    canceller = dm.CancellerSlice(nco_step=0x20000000, mu=16384, epsilon=4096)
    history = []
    powers = []
    for _ in range(1200):
        for _ in range(dm.DECIMATION):
            canceller.reference((rng.randint(-12000, 12000), rng.randint(-12000, 12000)))
        history.insert(0, complex(*canceller.decimate()))
        leak = sum(tap * x for tap, x in zip(channel, history))
        error = dm.unpack(canceller.frame(dm.pack((round(leak.real), round(leak.imag))), adapt=1))
        powers.append(error[0] ** 2 + error[1] ** 2)
    initial = sum(powers[:20]) / 20
    final = sum(powers[-200:]) / 200
    assert initial > 1e6
    assert final < initial * 1e-3

# ------------------------------------------------------------------------------
# Monitor and registers
# ------------------------------------------------------------------------------

def test_monitor_windows():
    monitor = dm.PowerMonitor()
    monitor.set_window(3)
    closes = [monitor.sample(dm.pack((100, 0))) for _ in range(3)]
    assert closes == [False, False, True]
    assert (monitor.result, monitor.windows) == (30000, 1)
    monitor.sample(dm.pack((0, 10)))
    monitor.sample(dm.pack((0, 10)))
    monitor.set_window(1)
    assert monitor.sample(dm.pack((1, 1)))
    assert (monitor.result, monitor.windows) == (202, 2)
    monitor.set_window(0)
    assert not monitor.sample(dm.pack((5, 5)))
    assert (monitor.sum, monitor.count, monitor.result) == (0, 0, 202)


def test_register_rules():
    registers = dm.RegisterFile()
    assert registers.read(dm.ADDRESS_ID)[:2] == (dm.OKAY, dm.ID_VALUE)
    assert registers.read(dm.address_epsilon(3))[:2] == (dm.OKAY, 1)
    assert registers.read(0x00C)[:2] == (dm.SLVERR, 0)
    assert registers.write(dm.ADDRESS_STATUS, 1, 0xF) == dm.SLVERR
    assert registers.write(dm.address_mu(1), 0xABCD1234, 0xF) == dm.OKAY
    assert registers.read(dm.address_mu(1))[1] == 0x1234
    assert registers.write(dm.address_nco_step(0) | 2, 0x11223344, 0x6) == dm.OKAY
    assert registers.read(dm.address_nco_step(0))[1] == 0x00223300
    assert registers.write(dm.ADDRESS_CONTROL, 1 << 2, 0xF) == dm.OKAY
    assert registers.write(dm.address_mu(1), 5, 0xF) == dm.SLVERR
    assert registers.write(dm.address_mu(0), 5, 0xF) == dm.OKAY
    assert registers.write(dm.ADDRESS_REF_DELAY, 0xFFFF, 0xF) == dm.OKAY
    assert registers.read(dm.ADDRESS_REF_DELAY)[1] == 0x3FFF

# ------------------------------------------------------------------------------
# Cycle-level grouping and schedule checks
# ------------------------------------------------------------------------------

def enabled_system(start):
    operations = [dm.Operation(start, "write", dm.ADDRESS_CONTROL, 0x1F)]
    resets = [("core", 0, 10), ("axi", 0, 10)]
    return operations, resets


def test_reference_belongs_to_frame_twelve_cycles_later():
    operations, resets = enabled_system(20)
    ready = 20 + dm.AXI_EFFECT_MAX + dm.ENABLE_INIT_TX + 10
    transmit = [(ready, dm.pack((20000, 0))), (ready + 9, dm.pack((20000, 0)))]
    late = ready + 9 + 12
    for offset, expected_x in ((0, True), (-1, False)):
        model = dm.Duskwing()
        model.run(transmit, [(0, late + offset, 0)], list(operations), resets)
        x = model.trace["frames"][0][0][2]["x"]
        assert (x != (0, 0)) == expected_x, (offset, x)


def test_sample_in_initialization_is_rejected():
    operations, resets = enabled_system(20)
    model = dm.Duskwing()
    try:
        model.run([], [(0, 20 + dm.AXI_EFFECT_MAX + 5, 0)], operations, resets)
    except dm.ScheduleError:
        return
    raise AssertionError("a receive sample inside the initialization was accepted")


def test_early_samples_are_dropped():
    operations, resets = enabled_system(20)
    start = 20 + dm.AXI_EFFECT_MAX + dm.ENABLE_INIT_TX + 10
    receive = [(2, start, 1), (2, start + 35, 2), (2, start + 36, 3), (2, start + 60, 4)]
    model = dm.Duskwing()
    outputs = model.run([], receive, operations, resets)
    assert [cycle for cycle, _ in outputs[2]] == [start + dm.RX2OUT, start + 36 + dm.RX2OUT]

# ------------------------------------------------------------------------------
# Resets and reads at their edges
# ------------------------------------------------------------------------------

def test_first_receive_sample_after_core_release():
    operations, resets = enabled_system(20)
    release = 2000 + dm.RESET_MIN_CORE
    resets.append(("core", 2000, release))
    for offset, accepted in ((dm.CORE_INIT_RX, True), (dm.CORE_INIT_RX - 1, False)):
        model = dm.Duskwing()
        model.pinned = {("rx", 1, release + offset)}
        model.run([], [(1, release + offset, 0)], list(operations), resets)
        assert bool(model.trace["frames"][1]) == accepted, offset


def test_held_transfer_lands_after_release():
    operations, resets = enabled_system(20)
    resets.append(("axi", 1000, 1000 + dm.RESET_MIN_AXI))
    held = dm.Operation(1002, "write", dm.address_mon_window(2), 9, hold=1000 + dm.RESET_MIN_AXI)
    readback = dm.Operation(1100, "read", dm.address_mon_window(2))
    dm.Duskwing().run([], [], operations + [held, readback], resets)
    assert (held.bresp, readback.rdata) == (dm.OKAY, 9)
    try:
        dm.Duskwing().run([], [], operations + [dm.Operation(1002, "read", dm.ADDRESS_ID)], resets)
    except dm.ScheduleError:
        return
    raise AssertionError("a transfer inside an AXI reset was taken")


def monitored_system():
    operations, resets = enabled_system(20)
    operations.append(dm.Operation(44, "write", dm.address_mon_window(0), 1))
    start = 20 + dm.AXI_EFFECT_MAX + dm.ENABLE_INIT_TX + 10
    receive = [(0, start + 36 * n, dm.pack((100 + n, 0))) for n in range(4)]
    return operations, resets, receive, start


def test_low_word_near_a_close_allows_either_window():
    operations, resets, receive, start = monitored_system()
    close = start + 36 + dm.RX2OUT
    low = dm.Operation(close - 4, "read", dm.address_mon_lo(0), either=True)
    high = dm.Operation(close + 60, "read", dm.address_mon_hi(0))
    dm.Duskwing().run([], receive, operations + [low, high], resets)
    assert (low.rdata, low.alternative) == (100 * 100, 101 * 101)
    assert (high.rdata, high.alternative, high.paired) == (1 << 16, 2 << 16, True)


def test_holding_register_survives_core_reset():
    operations, resets, receive, start = monitored_system()
    low = dm.Operation(start + 200 + dm.RX2OUT, "read", dm.address_mon_lo(0))
    resets.append(("core", start + 300, start + 300 + dm.RESET_MIN_CORE))
    high = dm.Operation(start + 400, "read", dm.address_mon_hi(0))
    later = dm.Operation(start + 440, "read", dm.address_mon_lo(0))
    dm.Duskwing().run([], receive, operations + [low, high, later], resets)
    assert (low.rdata, high.rdata, later.rdata) == (103 * 103, 4 << 16, 0)

# ------------------------------------------------------------------------------
# Monitor stops within reach of a sample
# ------------------------------------------------------------------------------

def stop_system(counted):
    """Monitor 0 with W = 3, one window closed and then counted samples before the sample at the stop.

    Returns the system, the pin cycle of the sample at the stop, and each
    sample's power by pin cycle.
    """
    operations, resets = enabled_system(20)
    operations.append(dm.Operation(44, "write", dm.address_mon_window(0), 3))
    start = 20 + dm.AXI_EFFECT_MAX + dm.ENABLE_INIT_TX + 10
    receive = [(0, start + 36 * n, dm.pack((100 + n, 0))) for n in range(12)]
    powers = {start + 36 * n + dm.RX2OUT: (100 + n) ** 2 for n in range(12)}
    target = start + 36 * (3 + counted) + dm.RX2OUT
    return operations, resets, receive, target, powers


def mon_window_write(served, window):
    return dm.Operation(served - 2, "write", dm.address_mon_window(0), window,
                        landings=(served + 1 - dm.MONITOR_LAG, served + dm.AXI_EFFECT_MAX + 2))


def closes_after(model, cycle):
    return [(time, result) for time, result, _ in model.monitor_history[0][1:] if time > cycle]


def test_stop_and_restart_around_one_sample():
    operations, resets, receive, target, powers = stop_system(counted=1)
    served = target + 10 - 9
    pair = [mon_window_write(served, 0), mon_window_write(served + 6, 3)]
    for landing, first in (("early", target), ("late", target + 36), ("long_stop", target + 36)):
        model = dm.Duskwing(landing)
        model.run([], receive, operations + pair, resets)
        window = sum(powers[first + 36 * n] for n in range(3))
        assert closes_after(model, target - 72)[:1] == [(first + 72, window)], landing


def test_sample_taken_before_the_stop_closes_its_window():
    operations, resets, receive, target, powers = stop_system(counted=2)
    stop = [mon_window_write(target + 10 - 20, 0)]
    for landing, closed in (("early", False), ("late", True)):
        model = dm.Duskwing(landing)
        model.run([], receive, operations + stop, resets)
        window = sum(powers[target - 36 * n] for n in range(3))
        assert closes_after(model, target - 36) == ([(target, window)] if closed else []), landing


def test_axi_reset_stop_outlasts_an_earlier_window():
    operations, resets = enabled_system(20)
    served = 1000
    operations.append(mon_window_write(served, 2))
    resets.append(("axi", served + 1, served + 1 + dm.RESET_MIN_AXI))
    operations.append(dm.Operation(served + 40, "write", dm.ADDRESS_CONTROL, 0x1E))
    start = served + 40 + dm.AXI_EFFECT_MAX + dm.ENABLE_INIT_RX + 10
    receive = [(0, start + 36 * n, dm.pack((100 + n, 0))) for n in range(6)]
    for landing in dm.LANDING_RUNS:
        model = dm.Duskwing(landing)
        model.run([], receive, list(operations), resets)
        assert len(model.outputs[0]) == 6 and closes_after(model, served) == [], landing

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS  %s" % name)
        except Exception:
            failed += 1
            print("FAIL  %s" % name)
            traceback.print_exc(limit=2)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
