import math
import os
import random
import shutil
import sys
import tempfile
import traceback

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import dcr_model as model


def impulse_stream(period, ref_at, meas_at, level=1500):
    reference = [0] * period
    measurement = [0] * period
    reference[ref_at] = level
    measurement[meas_at] = level
    return model.Stream(reference, measurement)


def enabled_config(filter_taps=16, **changes):
    config = model.default_config(filter_taps)
    config.update(enable=1, **changes)
    return config


# NCO AND MIXER

def test_sine_table():
    assert model.SINE[0] == 101
    assert model.SINE[255] == 32767
    assert len(model.SINE) == 256
    generator = random.Random(1)
    for _ in range(2000):
        phase = generator.randrange(1 << 32)
        sine, cosine = model.sine_cosine(phase)
        angle = 2 * math.pi * (((phase >> 22) << 22) + (1 << 21)) / 2**32
        assert abs(sine - 32767 * math.sin(angle)) < 1.0
        assert abs(cosine - 32767 * math.cos(angle)) < 1.0


def test_mixer_extremes():
    for x in (-2048, 2047):
        for sine in (-32767, 32767):
            for cosine in (-32767, 32767):
                in_phase, quadrature = model.mix(x, sine, cosine)
                assert abs(in_phase) < 1 << 16 and abs(quadrature) < 1 << 16
    assert model.mix(-2048, 0, -32767) == (65534, 0)


# DECIMATOR

def test_decimator_matches_convolution():
    generator = numpy.random.default_rng(7)
    for taps in (12, 16, 20, 24):
        preroll = max(0, taps - 16)
        rail = generator.integers(-(1 << 16), 1 << 16, preroll + model.WINDOW)
        coefficients = generator.integers(-32768, 32768, taps)
        coefficients[0] = -32768
        outputs = model.decimate([int(y) for y in rail], preroll,
                                 [int(h) for h in coefficients])
        full = numpy.convolve(rail.astype(numpy.int64), coefficients.astype(numpy.int64))
        last = preroll + 16 * numpy.arange(model.OUTPUTS) + 15
        reference = (full[last] + 8192) >> 14
        assert outputs == [int(value) for value in reference]


def test_decimator_check_catches_wrong_coefficient():
    generator = numpy.random.default_rng(8)
    rail = generator.integers(-(1 << 16), 1 << 16, model.WINDOW)
    coefficients = [int(h) for h in generator.integers(-32768, 32768, 16)]
    wrong = list(coefficients)
    wrong[5] += 1
    full = numpy.convolve(rail.astype(numpy.int64), numpy.array(coefficients, dtype=numpy.int64))
    reference = [int(value) for value in (full[16 * numpy.arange(512) + 15] + 8192) >> 14]
    assert model.decimate([int(y) for y in rail], 0, coefficients) == reference
    assert model.decimate([int(y) for y in rail], 0, wrong) != reference


# BACK END

def test_cordic_against_atan2():
    generator = random.Random(3)
    gain = 1.0
    for i in range(24):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    samples = [(1 << 46, 0), (-(1 << 46), 0), (0, 1 << 46), (0, -(1 << 46)),
               (-(1 << 47), -(1 << 47)), ((1 << 47) - 1, -(1 << 47))]
    samples += [(generator.randrange(-(1 << 47), 1 << 47), generator.randrange(-(1 << 47), 1 << 47))
                for _ in range(500)]
    for real, imaginary in samples:
        magnitude, phase = model.cordic(real, imaginary)
        turns = math.atan2(imaginary, real) / (2 * math.pi) % 1.0
        error = (phase / 2**24 - turns + 0.5) % 1.0 - 0.5
        assert abs(error) < 2e-6, (real, imaginary, error)
        assert abs(magnitude / (gain * math.hypot(real, imaginary)) - 1) < 1e-6


def test_interpolation_of_parabola():
    for vertex in (-0.4, -0.1, 0.0, 0.25, 0.49):
        magnitudes = [int(1e9 - 1e7 * (lag - vertex) ** 2) for lag in range(-1, 2)]
        fraction = model.interpolate([0] + magnitudes + [0], 2)
        assert abs(fraction / 65536 - vertex) < 1e-4
    assert model.interpolate([5] * 16, 0) == 0
    assert model.interpolate([5] * 16, 4) == 0
    assert model.peak([1, 7, 7, 3]) == 1


def test_solver_converges():
    config = enabled_config(dist_scale=0x18000, disp_coef=0x2000)
    for delay in (187.3, 901.77, 3.1):
        true_delays = (delay, delay + 0.125)
        delays = []
        phases = []
        for band, true_delay in enumerate(true_delays):
            period = config[f"phase_period{band}"] / 65536
            delays.append(round((true_delay + 0.3) * 65536))
            phases.append(round((true_delay / period % 1.0) * 2**24) % 2**24)
        solution = model.solve(delays, phases, config)
        for band in (0, 1):
            assert abs(solution["refined"][band] / 65536 - true_delays[band]) < 1e-3
        length = solution["length"]
        index = solution["index"]
        again = model.divide(solution["path"] << 32, (1 << 32) + index)
        assert abs(again - length) <= 1
        assert index == model.clamp(
            model.divide(config["disp_coef"] * solution["difference"] * 65536, length),
            0, (1 << 32) - 1)


def test_solver_negative_delay_gives_zero_index():
    config = enabled_config()
    solution = model.solve([-300 * 65536, -300 * 65536], [0, 0], config)
    assert solution["length"] < 0 and solution["index"] == 0
    word = model.result_word(solution["length"], solution["index"])
    assert word >> 63 == 1 and word & 0xFFFFFF == 0


# FRAMER

def test_lock_needs_two_good_periods():
    stream = impulse_stream(model.PERIOD_MIN, 100, 300)
    framer = model.Framer(stream, [(-1, enabled_config())], [], 16).run(6 * model.PERIOD_MIN)
    locks = [entry[1] for entry in framer.trace if entry[0] == "lock"]
    assert locks == [100 + 2 * model.PERIOD_MIN]
    short = impulse_stream(model.PERIOD_MIN - 1, 100, 300)
    framer = model.Framer(short, [(-1, enabled_config())], [], 16).run(6 * model.PERIOD_MIN)
    assert not any(entry[0] == "lock" for entry in framer.trace)


def test_holdoff():
    reference = [0] * model.PERIOD_MIN
    for position in (100, 100 + 8191, 100 + 8192):
        reference[position] = 1500
    stream = model.Stream(reference, [0] * model.PERIOD_MIN)
    config = enabled_config()
    framer = model.Framer(stream, [(-1, config)], [], 16).run(model.PERIOD_MIN)
    events = [entry[1] for entry in framer.trace if entry[0] == "ref"]
    assert events == [100, 100 + 8192]


def test_threshold_uses_magnitude():
    reference = [0] * model.PERIOD_MIN
    reference[50] = -2048
    stream = model.Stream(reference, [0] * model.PERIOD_MIN)
    config = enabled_config(thresh_ref=2048)
    framer = model.Framer(stream, [(-1, config)], [], 16).run(model.PERIOD_MIN)
    assert [entry[1] for entry in framer.trace if entry[0] == "ref"] == [50]


def test_offset_wraps_at_half_period():
    period = model.PERIOD_MIN
    half = period >> 1
    for meas_lead, expected in ((half, -half), (half + 1, half - 1)):
        stream = impulse_stream(period, 9000, (9000 - meas_lead) % period)
        framer = model.Framer(stream, [(-1, enabled_config())], [], 16).run(5 * period)
        assert framer.averages[0]["offset"] == ((expected + 8) >> 4) << 4


def test_rate_change_restarts_three_samples():
    stream = impulse_stream(model.PERIOD_MIN, 100, 100)
    config = enabled_config()
    for change, first in ((99, 100 + model.PERIOD_MIN), (98, 100 + model.PERIOD_MIN), (97, 100)):
        framer = model.Framer(stream, [(-1, config)], [change], 16).run(2 * model.PERIOD_MIN)
        assert [entry[1] for entry in framer.trace if entry[0] == "ref"][0] == first, change
        assert [entry[1] for entry in framer.trace if entry[0] == "meas"][0] == first, change
    disabled = dict(config, enable=0)
    commits = [(-1, disabled), (98, config)]
    framer = model.Framer(stream, commits, [98], 16).run(2 * model.PERIOD_MIN)
    assert [entry[1] for entry in framer.trace if entry[0] == "ref"][0] == 100 + model.PERIOD_MIN


def test_loss_near_average_end_is_refused():
    stream = impulse_stream(model.PERIOD_MIN, 100, 300)
    config = enabled_config()
    framer = model.Framer(stream, [(-1, config)], [], 16).run(6 * model.PERIOD_MIN)
    last = framer.averages[0]["last_sample"]
    try:
        model.Framer(stream, [(-1, config)], [last + 10], 16).run(6 * model.PERIOD_MIN)
    except model.ScenarioError:
        return
    raise AssertionError("a rate change at the end of an average was accepted")


# SIGNAL CHAIN

def case_named(name):
    for full_name, case, filter_taps in cases.cases():
        if case["name"] == name:
            return case
    raise KeyError(name)


def test_chain_recovers_delay():
    for name in ("offset_thousands_neg", "offset_half_pos"):
        case = case_named(name)
        reference, measurement = cases.stimulus(case)
        stream = model.Stream(reference, measurement)
        config = cases.configuration(case, 16)
        framer, results = model.simulate(stream, [(-1, config)], 16, 6 * case["period"])
        refined = results[0]["refined"][0] / 65536
        assert abs(refined - case["delay"] / 16) < 0.1, (name, refined)


def test_second_window_adds_coherently():
    case = case_named("period_odd")
    assert case["period"] % 16 == 8 and case["config"]["nco_freq0"] == 1 << 28
    reference, measurement = cases.stimulus(case)
    stream = model.Stream(reference, measurement)
    config = cases.configuration(case, 16)
    framer, results = model.simulate(stream, [(-1, config)], 16, 8 * case["period"])
    average = framer.averages[0]
    assert len(average["windows"]) == 2
    first = dict(average, windows=average["windows"][:1])
    single = model.average_words(stream, first, 16)
    double = results[0]["words"]
    for key in model.MACROS:
        assert double[key] == [2 * word for word in single[key]]

    single_config = dict(config, avg_log2=0)
    framer, single_results = model.simulate(stream, [(-1, single_config)], 16, 8 * case["period"])
    assert single_results[0]["word"] == results[0]["word"]

    # An NCO that runs on from window 0 is half a turn off in window 1 and cancels band 0.
    second = average["windows"][1]
    free_running = dict(second, origin=average["windows"][0]["origin"])
    shifted = dict(average, windows=[average["windows"][0], free_running])
    cancelled = model.average_words(stream, shifted, 16)
    energy = sum(word * word for word in double[(0, "ref", "i")])
    residue = sum(word * word for word in cancelled[(0, "ref", "i")])
    assert residue < energy / 100


def test_commit_case_detects_mixed_configuration():
    case = case_named("commit_constants")
    reference, measurement = cases.stimulus(case)
    stream = model.Stream(reference, measurement)
    config = cases.configuration(case, 16)
    changes = {key: value for key, value in case["commit"].items() if key != "commit_average"}
    update = cases.committed(config, changes, 16)
    baseline, _ = model.simulate(stream, [(-1, config)], 16, 6 * case["period"])
    first, second = baseline.averages[0]["windows"]
    commit = second["event"] + 1000
    framer, results = model.simulate(stream, [(-1, config), (commit, update)], 16,
                                     12 * case["period"])
    assert results[0]["config"] is config and results[1]["config"] is update
    average = framer.averages[0]
    old = model.average_words(stream, dict(average, windows=[first]), 16)
    new = model.average_words(stream, dict(average, windows=[second], config=update), 16)
    mixed = {key: model.accumulate(old[key], new[key], False) for key in model.MACROS}
    word = model.back_end(mixed, config, average["offset"])["word"]
    assert word != results[0]["word"]
    late_scale = model.back_end(results[0]["words"], dict(config, dist_scale=update["dist_scale"]),
                                average["offset"])["word"]
    assert late_scale != results[0]["word"]


# RING RESET

def ring_reset_table_errors(**options):
    errors = []
    for seen in range(-43, 12):
        outcome = model.commit_under_ring_reset(seen, **options)
        expected = seen >= -1
        if outcome["kept"] != expected:
            errors.append(f"edge {seen}: {'kept' if outcome['kept'] else 'lost'}, "
                          f"expected {'kept' if expected else 'lost'}")
        if outcome["clear_edge"] != seen + 2:
            errors.append(f"edge {seen}: bank cleared at edge {outcome['clear_edge']}")
        if expected and (outcome["copy_edge"], outcome["idle_edge"]) != (1, 6):
            errors.append(f"edge {seen}: copy at {outcome['copy_edge']}, idle at {outcome['idle_edge']}")
    return errors


def test_ring_reset_in_each_cycle_of_a_commit():
    assert ring_reset_table_errors() == []


def test_ring_reset_table_rejects_an_asynchronous_clear():
    errors = [error for error in ring_reset_table_errors(asynchronous=True) if "expected" in error]
    assert errors == ["edge -1: lost, expected kept", "edge 0: lost, expected kept",
                      "edge 1: lost, expected kept"]


def test_ring_reset_against_a_waiting_commit():
    for busy_until in range(2, 10):
        for seen in range(-2, 12):
            outcome = model.commit_under_ring_reset(seen, busy_until=busy_until)
            assert outcome["kept"] == (seen >= -1 and busy_until <= seen + 2), (busy_until, seen)


def test_shortest_ring_reset_clears_once():
    outcome = model.commit_under_ring_reset(-10, low_edges=1)
    assert outcome["clear_edge"] == -8 and not outcome["kept"]


def ring_reset_write_errors(**options):
    """Differences from the interface's table of a ring reset around a write's execute edge (edge
    0), with a waiting commit that can be copied from edge c on. A pin that falls inside the setup
    window of the edge before `seen` must give the whole outcome of one of the two edges."""
    errors = []
    for seen in range(-6, 7):
        for copy_edge in range(-3, 10):
            name = f"edge {seen}, copy from {copy_edge}"
            outcome = model.write_under_ring_reset(seen, copy_edge, **options)
            landed = seen >= -1
            kept = copy_edge <= seen + 2
            copy = ("new" if landed and copy_edge >= 1 else "old") if kept else "earlier"
            if outcome["landed"] != landed:
                errors.append(f"{name}: write {'landed' if outcome['landed'] else 'lost'}")
            if outcome["copy"] != copy:
                errors.append(f"{name}: copy {outcome['copy']}, expected {copy}")
            if outcome["clear_edge"] != seen + 2:
                errors.append(f"{name}: bank cleared at edge {outcome['clear_edge']}")
            for n, value in outcome["bank"].items():
                if n >= seen + 2:
                    wanted = "defaults"
                elif n >= 0 and landed:
                    wanted = "new"
                else:
                    wanted = "old"
                if value != wanted:
                    errors.append(f"{name}: bank {value} after edge {n}, expected {wanted}")

            torn = model.write_under_ring_reset(seen, copy_edge, in_setup=True, **options)
            wholes = [model.write_under_ring_reset(edge, copy_edge, **options) for edge in (seen - 1, seen)]
            if not any(torn["copy"] == whole["copy"] and torn["bank"] == whole["bank"] for whole in wholes):
                errors.append(f"{name} in setup: copy {torn['copy']}, "
                              f"bank {'partly written' if 'mixed' in torn['bank'].values() else 'whole'}")
    return errors


def test_ring_reset_around_a_write():
    assert ring_reset_write_errors() == []


def test_ring_reset_around_a_write_rejects_a_frame_on_the_pin():
    errors = ring_reset_write_errors(frame_at_pin=True)
    assert "edge 1, copy from 1 in setup: copy mixed, bank partly written" in errors
    assert "edge 1, copy from 3 in setup: copy mixed, bank partly written" in errors
    assert "edge -1, copy from 1: copy old, expected new" in errors


def test_full_scale_reaches_both_limits():
    case = case_named("full_scale_n1")
    reference, measurement = cases.stimulus(case)
    for samples in (reference, measurement):
        assert min(samples) == -2048 and max(samples) == 2047


# RESULT PORT

def test_result_port_drops():
    posts = [(10, 1), (20, 2), (30, 3)]
    transfers, dropped = model.result_port(posts, [], 100)
    assert transfers == [(11, 1), (21, 2), (31, 3)] and dropped == 0
    transfers, dropped = model.result_port(posts, [(5, 25)], 100)
    assert transfers == [(25, 1), (31, 3)] and dropped == 1
    transfers, dropped = model.result_port(posts, [(5, 20)], 100)
    assert transfers == [(20, 1), (21, 2), (31, 3)] and dropped == 0
    transfers, dropped = model.result_port(posts, [(5, 200)], 100)
    assert transfers == [] and dropped == 2


# REGISTERS

def test_register_rules():
    bank = model.default_config(16)
    assert not model.register_write(bank, 0x07, 9, 16)
    assert model.register_write(bank, 0x07, 8, 16) and bank["avg_log2"] == 8
    assert not model.register_write(bank, 0x0A, 0xFFFF, 16)
    assert model.register_write(bank, 0x0A, 0x10000, 16)
    assert not model.register_write(bank, 0x00, 1, 16)
    assert not model.register_write(bank, 0x03, 1, 16)
    assert not model.register_write(bank, 0x30, 1, 16)
    assert model.register_write(model.default_config(24), 0x37, 0x8000, 24)
    assert model.register_write(bank, 0x21, 0xFFFF8000, 16) and bank["coef"][1] == -32768
    assert model.register_write(bank, 0x06, 0xFFFFFFFF, 16) and bank["window_offset"] == 8191


# CASE FILES

def test_case_files_verify():
    folder = os.path.join(cases.CASES, "sustained_t16")
    assert cases.verify(folder) == 6


def test_twelve_tap_cases():
    # Without a pre-roll at either length, filter12 must give the same words at 12 and 16 taps.
    words = {}
    for taps in (12, 16):
        folder = os.path.join(cases.CASES, f"filter12_t{taps}")
        assert cases.verify(folder) == 2
        with open(os.path.join(folder, "expect.hex")) as handle:
            words[taps] = handle.readlines()[1:]
    assert words[12] == words[16]

    shortened = cases.coefficients(cases.BASE["filter"], 12)
    assert len(shortened) == 12 and shortened == shortened[::-1]


def test_corrupted_case_fails():
    source = os.path.join(cases.CASES, "offset_few_pos_t16")
    os.makedirs(cases.SCRATCH, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=cases.SCRATCH) as scratch:
        folder = os.path.join(scratch, "offset_few_pos_t16")
        shutil.copytree(source, folder)
        path = os.path.join(folder, "expect.hex")
        with open(path) as handle:
            lines = handle.readlines()
        word = int(lines[1], 16) ^ 1
        lines[1] = f"{word:016x}\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        try:
            cases.verify(folder)
        except AssertionError:
            return
    raise AssertionError("a wrong expected word was accepted")


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
