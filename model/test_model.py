# Reference model self-checks

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aps_model as aps
import gen_slice_vectors as generator


def idle(**fields):
    inputs = {"rst_n": 1}
    inputs.update(fields)
    return inputs


def started_slice(slice_id=0, reset_cycles=4):
    model = aps.SliceModel(slice_id)
    for _ in range(reset_cycles):
        model.step({"rst_n": 0})
    return model


class DecisionTest(unittest.TestCase):

    def test_single_nonzero_weight(self):
        row = aps.reset_row(3)
        row = aps.row_with_quality(row, 7, 12)
        wq = [0] * 16
        wq[12] = 20
        weight_list = aps.weights(row, [0] * 32, [0] * 32, wq, [0] * 8, [0] * 8, 0xFFFF_FFFF)
        sums = aps.prefix_sums(weight_list)
        self.assertEqual(sums[-1], 20)
        for lfsr_low in (0, 1, 0x8000, 0xFFFF):
            value = aps.draw(lfsr_low, sums[-1])
            self.assertEqual(aps.pick_from_sums(sums, value), 7)

    def test_draw_small_example(self):
        weight_list = [3, 0, 5, 2] + [0] * 28
        sums = aps.prefix_sums(weight_list)
        self.assertEqual(sums[:4], [3, 3, 8, 10])
        self.assertEqual(aps.draw(0x0000, 10), 0)
        self.assertEqual(aps.draw(0x8000, 10), 5)
        self.assertEqual(aps.draw(0xFFFF, 10), 9)
        self.assertEqual(aps.draw(0x4CCD, 10), 3)
        self.assertEqual(aps.pick_from_sums(sums, 0), 0)
        self.assertEqual(aps.pick_from_sums(sums, 3), 2)
        self.assertEqual(aps.pick_from_sums(sums, 5), 2)
        self.assertEqual(aps.pick_from_sums(sums, 9), 3)

    def test_penalties_clamp_at_zero(self):
        row = aps.reset_row(8)
        wq = [4 * q for q in range(16)]
        wl = [4 * level for level in range(8)]
        wf = [4 * bucket for bucket in range(8)]
        levels = [7] * 32
        buckets = [0] * 32
        buckets[1] = 1
        weight_list = aps.weights(row, levels, buckets, wq, wl, wf, 0xFFFF_FFFF)
        self.assertEqual(weight_list[0], 4)
        self.assertEqual(weight_list[1], 0)

    def test_fallbacks(self):
        self.assertEqual(aps.lowest_eligible(0xFFFF_0000), 16)
        self.assertEqual(aps.lowest_eligible(0), 0)
        self.assertEqual(aps.lowest_eligible(0xFFFF_FFFF, uplinks=24), 0)
        self.assertEqual(aps.lowest_eligible(0xFF00_0000, uplinks=24), 0)
        self.assertEqual(aps.hash_uplink(0x1234_5678), 0x18)
        self.assertEqual(aps.hash_uplink(0xFFFF, uplinks=24), 0xFFFF % 24)
        sums = [0] * 32
        self.assertEqual(aps.select(0, 9, True, 4, sums, 0), (4, "zero_total"))
        self.assertEqual(aps.select(1, 9, True, 4, sums, 0), (9, "hash"))
        self.assertEqual(aps.select(1, 9, False, 4, sums, 0), (4, "hash_fallback"))


class LfsrTest(unittest.TestCase):

    def test_step(self):
        self.assertEqual(aps.lfsr_step(0x0000_0001), 0x0000_0003)
        self.assertEqual(aps.lfsr_step(0x8000_0000), 0x0000_0001)
        self.assertEqual(aps.lfsr_step(0x0020_0000), 0x0040_0001)
        self.assertEqual(aps.lfsr_step(0x0000_0002), 0x0000_0005)

    def test_mix_never_zero(self):
        for slice_id, key in enumerate(aps.SLICE_KEYS):
            self.assertEqual(aps.mix(key, slice_id), 1)
            self.assertEqual(aps.mix(0, slice_id), key if key else 1)

    def test_never_zero(self):
        for seed in (1, 0x8000_0000, aps.mix(aps.LFSR_RESET_VALUE, 2)):
            state = seed
            for _ in range(20000):
                state = aps.lfsr_advance(state)
                self.assertNotEqual(state, 0)

    def test_reset_state_per_slice(self):
        states = set()
        for slice_id in range(4):
            model = started_slice(slice_id)
            model.step(idle())
            states.add(model.lfsr)
        self.assertEqual(len(states), 4)


class CounterTest(unittest.TestCase):

    def test_saturation_and_floor(self):
        model = started_slice()
        model.step(idle())
        model.registers[aps.DRAIN] = 0
        model.counters[5] = aps.COUNTER_MAX - 100
        model.decision = None
        model.pending[model.cycle - 8] = aps.Lookup(tag=1, group=0, length=16383, entropy=0, row=0, uplink=5)
        model.step(idle())
        self.assertEqual(model.counters[5], aps.COUNTER_MAX)
        model.registers[aps.DRAIN] = 100
        model.counters[6] = 64
        model.pending[model.cycle - 8] = aps.Lookup(tag=2, group=0, length=64, entropy=0, row=0, uplink=6)
        model.step(idle())
        self.assertEqual(model.counters[6], 64)
        self.assertEqual(model.counters[5], aps.COUNTER_MAX - 100)


class SmootherTest(unittest.TestCase):

    def test_first_steps(self):
        smoother = aps.Smoother(uplinks=1)
        self.assertEqual(smoother.sample([100], 2), [400])
        self.assertEqual(smoother.sample([100], 2), [700])
        self.assertEqual(smoother.sample([100], 2), [925])
        self.assertEqual(smoother.sample([0], 2), [693])
        self.assertEqual(smoother.sample([0], 7), [649])

    def test_negative_difference_rounds_down(self):
        smoother = aps.Smoother(uplinks=1)
        smoother.averages = [1]
        self.assertEqual(smoother.sample([0], 4), [0])

    def test_level_from_below(self):
        smoother = aps.Smoother(uplinks=1)
        thresholds = [100, 4095, 4095, 4095, 4095, 4095, 4095]
        for _ in range(200):
            smoother.sample([101], 4)
        self.assertEqual(smoother.levels(thresholds), [1])
        self.assertEqual(smoother.averages[0] >> 4, 100)

    def test_level_from_above(self):
        smoother = aps.Smoother(uplinks=1)
        thresholds = [100, 4095, 4095, 4095, 4095, 4095, 4095]
        smoother.averages = [16 * 4095]
        for _ in range(300):
            smoother.sample([99], 4)
        self.assertEqual(smoother.averages, [16 * 99])
        self.assertEqual(smoother.levels(thresholds), [0])

    def test_stalls_below_target(self):
        smoother = aps.Smoother(uplinks=1)
        for _ in range(300):
            smoother.sample([100], 4)
        self.assertEqual(smoother.averages[0] >> 4, 99)
        self.assertEqual(smoother.levels([100] * 7), [0])


class TableTest(unittest.TestCase):

    def test_merge_then_age(self):
        table = aps.TableModel()
        group, row = table.merge(5, 7, 15)
        self.assertEqual(group, 5)
        self.assertEqual(aps.row_quality(row, 7), 15)
        self.assertEqual(aps.row_quality(row, 6), 8)
        group, row = table.age(5)
        self.assertEqual(aps.row_quality(row, 7), 15)
        self.assertEqual(aps.row_quality(row, 6), 7)
        group, row = table.age(5)
        self.assertEqual(aps.row_quality(row, 7), 14)

    def test_age_floor(self):
        table = aps.TableModel()
        table.merge(1, 0, 0)
        group, row = table.age(1)
        self.assertEqual(aps.row_quality(row, 0), 0)

    def test_arrival_slot_order(self):
        table = aps.TableModel()
        data = (((2 << 16) | (3 << 8) | 9) << 32) | ((11 << 16) | (3 << 8) | 9)
        broadcasts = table.merge_arrival(0b11, data)
        self.assertEqual(len(broadcasts), 2)
        self.assertEqual(aps.row_quality(broadcasts[0][1], 3), 11)
        self.assertEqual(aps.row_quality(broadcasts[1][1], 3), 2)


class ExactAgingTest(unittest.TestCase):

    def test_merged_entry_kept_once(self):
        table = aps.TableModel()
        table.merge(5, 7, 15)
        group, row = table.age(5)
        self.assertEqual(aps.row_quality(row, 7), 15)
        self.assertEqual(aps.row_quality(row, 6), 7)
        self.assertEqual(table.refreshed[5], 0)
        group, row = table.age(5)
        self.assertEqual(aps.row_quality(row, 7), 14)
        self.assertEqual(aps.row_quality(row, 6), 6)

    def test_merge_after_visit_kept_at_next(self):
        table = aps.TableModel()
        table.age(2)
        table.merge(2, 31, 9)
        group, row = table.age(2)
        self.assertEqual(aps.row_quality(row, 31), 9)
        self.assertEqual(aps.row_quality(row, 0), 6)

    def test_rows_sharing_a_word(self):
        table = aps.TableModel()
        table.merge(133, 7, 15)
        group, row = table.age(5)
        self.assertEqual(aps.row_quality(row, 7), 7)
        group, row = table.age(133)
        self.assertEqual(aps.row_quality(row, 7), 15)

    def test_bits_clear_at_reset(self):
        table = aps.TableModel()
        table.merge(9, 3, 12)
        table.reset()
        self.assertEqual(table.refreshed, [0] * aps.GROUPS)
        group, row = table.age(9)
        self.assertEqual(row, aps.reset_row(7))

    def test_many_merges_before_a_visit(self):
        table = aps.TableModel()
        for uplink in range(0, aps.ROW_UPLINKS, 2):
            table.merge(200, uplink, 4)
        table.merge(200, 0, 0)
        group, row = table.age(200)
        for uplink in range(aps.ROW_UPLINKS):
            expected = (0 if uplink == 0 else 4) if uplink % 2 == 0 else 7
            self.assertEqual(aps.row_quality(row, uplink), expected, uplink)

    # Report quality 1 every 2,048 cycles, one cycle ahead of every second ager visit,
    # with an epoch of 4,096 cycles, and count the cycles at which the slices read 0.
    def cycles_at_zero(self, epochs=8):
        table = aps.TableModel()
        at_zero = 0
        for cycle in range(4096 * epochs):
            if cycle % 2048 == 2046:
                table.merge(20, 5, 1)
            if cycle % 4096 == 4095:
                table.age(20)
            if aps.row_quality(table.rows[20], 5) == 0:
                at_zero += 1
        return at_zero

    def test_entry_reported_twice_an_epoch(self):
        at_zero = self.cycles_at_zero()
        print("quality 0 in %d of %d cycles" % (at_zero, 8 * 4096))
        self.assertEqual(at_zero, 0)


class RingFrameTest(unittest.TestCase):

    def test_round_trip(self):
        frame = aps.RingFrame(write=1, hops=3, address=0x42, data=0xBEEF)
        word = frame.encode()
        self.assertEqual(word, 0x4342_BEEF)
        self.assertEqual(aps.RingFrame.decode(word), frame)
        self.assertEqual(aps.RingFrame.read_response(0x01, 0x0001).encode(), 0x8001_0001)


class SliceTimingTest(unittest.TestCase):

    def run_to_ready(self, model):
        release = model.cycle
        outputs = model.step(idle())
        while not outputs["desc_ready"]:
            outputs = model.step(idle())
        return model.cycle - 1 - release

    def test_ready_after_init(self):
        model = started_slice()
        self.assertEqual(self.run_to_ready(model), 129)

    def test_decision_latency(self):
        model = started_slice()
        self.run_to_ready(model)
        descriptor = aps.Descriptor(tag=0x1234, group=3, length=100, entropy=5)
        model.step(idle(desc_valid=1, desc_data=descriptor.encode()))
        seen = []
        for offset in range(1, 12):
            outputs = model.step(idle())
            if outputs["dec_valid"]:
                seen.append((offset, outputs["dec_tag"]))
        self.assertEqual(seen, [(9, 0x1234)])

    def hash_lookup(self, model, entropy):
        model.step(idle(desc_valid=1, desc_data=aps.Descriptor(tag=1, entropy=entropy).encode()))
        for offset in range(1, 10):
            outputs = model.step(idle())
        self.assertEqual(outputs["dec_valid"], 1)
        return outputs["dec_uplink"]

    def test_hash_mode_timing(self):
        model = started_slice()
        self.run_to_ready(model)
        config = idle(cfg_valid=1, cfg_all=1, cfg_addr=aps.SLICE_CONTROL, cfg_data=1)
        model.step(config)
        model.step(idle())
        self.assertEqual(model.registers[aps.SLICE_CONTROL], 1)
        self.assertEqual(self.hash_lookup(model, 0x0000_0013), 0x13)

    def test_update_same_cycle_and_next(self):
        model = started_slice()
        self.run_to_ready(model)
        model.registers[aps.WQ_BASE + 8] = 0
        model.registers[aps.WQ_BASE + 15] = 40
        row = aps.row_with_quality(aps.reset_row(), 21, 15)
        lookup = aps.Descriptor(tag=7, group=9).encode()
        model.step(idle(desc_valid=1, desc_data=lookup))
        model.step(idle(desc_valid=1, desc_data=lookup, upd_valid=1, upd_group=9, upd_row=row))
        uplinks = []
        for _ in range(10):
            outputs = model.step(idle())
            if outputs["dec_valid"]:
                uplinks.append(outputs["dec_uplink"])
        self.assertEqual(uplinks, [0, 21])

    def test_seed_load(self):
        model = started_slice(slice_id=1)
        self.run_to_ready(model)
        model.step(idle(cfg_valid=1, cfg_slice=1, cfg_addr=aps.SEED_LO, cfg_data=0x79B9))
        model.step(idle(cfg_valid=1, cfg_slice=1, cfg_addr=aps.SEED_HI, cfg_data=0x9E37))
        model.step(idle())
        self.assertEqual(model.lfsr, 1)
        model.step(idle())
        self.assertEqual(model.lfsr, aps.lfsr_advance(1))

    def test_other_slice_write_ignored(self):
        model = started_slice(slice_id=2)
        self.run_to_ready(model)
        model.step(idle(cfg_valid=1, cfg_slice=1, cfg_addr=aps.DRAIN, cfg_data=7))
        model.step(idle())
        model.step(idle())
        self.assertEqual(model.registers[aps.DRAIN], 0x40)


# Independent history-based reading of the cycle rules

def unpack_line(word):
    fields = {
        "rst_n": (0, 1), "slice_id": (1, 2), "desc_valid": (3, 1), "desc_data": (4, 96),
        "upd_valid": (100, 1), "upd_group": (101, 8), "upd_row": (109, 128), "lvl_level": (237, 96),
        "cfg_valid": (333, 1), "cfg_all": (334, 1), "cfg_slice": (335, 2), "cfg_addr": (337, 6),
        "cfg_data": (343, 16), "desc_ready": (384, 1), "dec_valid": (385, 1), "dec_tag": (386, 16),
        "dec_uplink": (402, 5), "compare": (407, 1), "end": (511, 1),
    }
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in fields.items()}


def read_case(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            if text.startswith("//"):
                continue
            line = unpack_line(int(text, 16))
            if line["end"]:
                break
            lines.append(line)
    return lines


def history_outputs(lines, slice_id, uplinks):
    count = len(lines)
    expected = [None] * count
    releases = [c for c in range(count) if lines[c]["rst_n"] and (c == 0 or not lines[c - 1]["rst_n"])]
    for release in releases:
        entry = next((c for c in range(release, count) if not lines[c]["rst_n"]), count)
        last = min(count - 1, entry + 1)
        span = range(release + 1, last + 1)

        # configuration as seen in each cycle
        registers = {release + 1: list(aps.SLICE_REGISTER_RESETS)}
        for c in range(release + 2, last + 2):
            current = list(registers[c - 1])
            write = lines[c - 2] if c - 2 >= release + 1 else None
            if write and write["cfg_valid"] and (write["cfg_all"] or write["cfg_slice"] == slice_id):
                mask = aps.SLICE_REGISTER_MASKS[write["cfg_addr"]]
                if mask:
                    current[write["cfg_addr"]] = write["cfg_data"] & mask
            registers[c] = current

        # LFSR per cycle
        lfsr = {release + 1: aps.mix(aps.LFSR_RESET_VALUE, slice_id)}
        for c in range(release + 1, last + 1):
            port = lines[c - 1]
            seeded = c - 1 >= release + 1 and port["cfg_valid"] and port["cfg_addr"] == aps.SEED_HI
            seeded = seeded and (port["cfg_all"] or port["cfg_slice"] == slice_id)
            if seeded:
                lfsr[c + 1] = aps.mix((port["cfg_data"] << 16) | registers[c][aps.SEED_LO], slice_id)
            else:
                lfsr[c + 1] = aps.lfsr_advance(lfsr[c])

        # rows seen by each accepted lookup
        ready = {c: 1 if c >= release + 129 else 0 for c in range(release + 1, last + 1)}
        table = [aps.reset_row()] * aps.GROUPS
        lookups = {}
        for t in span:
            if t > entry:
                break
            if ready[t] and lines[t]["upd_valid"]:
                table[lines[t]["upd_group"]] = lines[t]["upd_row"]
            if ready[t] and lines[t]["desc_valid"]:
                descriptor = aps.Descriptor.decode(lines[t]["desc_data"])
                lookups[t] = descriptor, table[descriptor.group]

        # counters, buckets and decisions in cycle order
        counters = {release + 1: [0] * 32}
        buckets = {release + 1: [0] * 32}
        decisions = {}
        for c in span:
            t = c - 8
            if t in lookups:
                descriptor, row = lookups[t]
                config = registers[t + 3]
                enable = (config[aps.ENABLE_HI] << 16) | config[aps.ENABLE_LO]
                levels = [(lines[t + 2]["lvl_level"] >> (3 * i)) & 7 for i in range(32)]
                weight_list = []
                for i in range(32):
                    quality = (row >> (4 * i)) & 15
                    weight = config[quality] - config[aps.WL_BASE + levels[i]] - config[aps.WF_BASE + buckets[t + 3][i]]
                    weight_list.append(max(0, weight) if (enable >> i) & 1 and i < uplinks else 0)
                total = sum(weight_list)
                eligible = [i for i in range(uplinks) if (enable >> i) & 1]
                lowest = eligible[0] if eligible else 0
                hashed = (descriptor.entropy & 0xFFFF) % uplinks
                if registers[t + 7][aps.SLICE_CONTROL] & 1:
                    uplink = hashed if hashed in eligible else lowest
                elif total == 0:
                    uplink = lowest
                else:
                    value = ((lfsr[t + 5] & 0xFFFF) * total) >> 16
                    running = 0
                    for i in range(32):
                        running += weight_list[i]
                        if value < running:
                            uplink = i
                            break
                decisions[c + 1] = (descriptor.tag, uplink, descriptor.length)
            added = decisions.get(c + 1)
            drain = registers[c][aps.DRAIN]
            scale = registers[c][aps.SCALE]
            counters[c + 1] = []
            buckets[c + 1] = []
            for i in range(32):
                value = max(0, counters[c][i] - drain)
                if added and added[1] == i:
                    value += added[2]
                counters[c + 1].append(min(aps.COUNTER_MAX, value))
                buckets[c + 1].append(min(7, counters[c][i] >> scale))

        for c in span:
            decision = decisions.get(c)
            expected[c] = (ready[c], 1 if decision else 0, decision[0] if decision else 0, decision[1] if decision else 0)
    return expected


class VectorCrossCheckTest(unittest.TestCase):

    def test_cases(self):
        cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
        names = []
        for name in sorted(os.listdir(cases)):
            if name.endswith(".hex"):
                with open(os.path.join(cases, name)) as case:
                    if case.readline().strip() == generator.HEADER:
                        names.append(name)
        self.assertEqual(len(names), 4)
        for name in names:
            lines = read_case(os.path.join(cases, name))
            slice_id = lines[0]["slice_id"]
            expected = history_outputs(lines, slice_id, generator.UPLINKS)
            compared = 0
            for cycle, line in enumerate(lines):
                if not line["compare"]:
                    continue
                self.assertIsNotNone(expected[cycle], "%s cycle %d" % (name, cycle))
                found = (line["desc_ready"], line["dec_valid"], line["dec_tag"], line["dec_uplink"])
                self.assertEqual(found, expected[cycle], "%s cycle %d" % (name, cycle))
                compared += 1
            print("%s: %d cycles compared" % (name, compared))


if __name__ == "__main__":
    unittest.main(verbosity=2)
