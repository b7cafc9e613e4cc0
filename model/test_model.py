"""Self-check of the Mogote-TAG reference model."""

import random
import sys
import traceback

import mogote_model as m


def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def good_frames(tags, seed=5):
    rng = random.Random(seed)
    return [(tag, tuple(rng.getrandbits(32) for _ in range(m.SAMPLE_WORDS)), True) for tag in tags]


def lock_events(frames, noise=()):
    lock = m.FrameLock()
    events = []
    for word in noise:
        events += lock.push(word, 0)
    for event in m.link_from_frames(frames):
        events += lock.push(event.data, event.check)
    return events


def run_model(links, settings=None, commands=(), reader="when_full"):
    settings = settings or m.Settings(chan_enable=0xF, host_base=0x2000, host_size=8192)
    return m.TagModel(settings, links, commands, reader).run()


def channel_links(frames_per_link, skews=(0, 8, 16, 24), seed=3, **options):
    rng = random.Random(seed)
    links, source = [], {}
    for channel in range(m.CHANNELS):
        sent, samples = m.make_frames(rng, channel, frames_per_link, **options)
        links.append(m.link_from_frames(sent, skews[channel]))
        source.update(samples)
    return links, source


def assert_windows_pass(model, source):
    assert model.windows, "no window opened"
    for window in model.windows:
        assert window.drained, "window not drained"
        faults = m.check_window(model, window, m.window_rows(model, window), source)
        assert not faults, faults[:5]


# Frames and CRC

def test_crc_is_reflected_crc32():
    assert bitwise_crc(b"123456789") == 0xCBF43926
    frame = m.build_frame(0x123456789ABC, list(range(1, 15)))
    assert m.frame_crc(frame) == bitwise_crc(frame.to_bytes(64, "little"))


def test_frame_layout():
    samples = [0x1000 + index for index in range(m.SAMPLE_WORDS)]
    frame = m.build_frame(0xABCDEF012345, samples)
    words = m.frame_words(frame)
    assert (words[0][0] >> 48) & 0xFFFF == 0xA55A
    assert words[0][0] & m.TAG_MASK == 0xABCDEF012345
    assert (words[0][0] >> 64) & 0xFFFFFFFF == samples[0]
    assert words[3][0] >> 96 == samples[13]
    assert [check for _, check in words[:3]] == [0, 0, 0]
    assert words[3][1] == m.frame_crc(frame)
    assert m.join_words([word for word, _ in words]) == frame
    assert m.frame_samples(frame) == tuple(samples)


# Frame lock

def test_lock_frames_are_not_delivered():
    events = lock_events(good_frames(range(10, 15)), noise=[0x1234, 0x5678])
    kinds = [event[0] for event in events]
    assert kinds == ["lock", "frame", "frame", "frame"]
    assert [m.frame_tag(event[1]) for event in events[1:]] == [12, 13, 14]
    assert [event[2] for event in events[1:]] == [True, False, False]


def test_bad_crc_is_dropped_and_flags_the_next_frame():
    frames = good_frames(range(20, 26))
    frames[3] = (frames[3][0], frames[3][1], False)
    events = lock_events(frames)
    assert [event[0] for event in events] == ["lock", "frame", "bad", "frame", "frame"]
    assert m.frame_tag(events[3][1]) == 24 and events[3][2]


def test_bad_candidate_blocks_lock():
    frames = good_frames(range(30, 33))
    frames[1] = (frames[1][0], frames[1][1], False)
    assert lock_events(frames) == []


def test_four_bad_frames_unlock():
    frames = good_frames(range(40, 50))
    for index in (3, 4, 5, 6):
        frames[index] = (frames[index][0], frames[index][1], False)
    kinds = [event[0] for event in lock_events(frames)]
    assert kinds == ["lock", "frame", "bad", "bad", "bad", "bad", "lock_loss", "lock", "frame"]


# Compressor

def compress_run(samples_list, interval, flags=None, rekey=None, enable=None):
    compressor = m.Compressor()
    records = []
    for index, samples in enumerate(samples_list):
        frame = m.build_frame(index, samples)
        first = bool(flags and index in flags)
        records.append(compressor.take(frame, first, not (enable and index in enable),
                                       bool(rekey and index in rekey), interval))
    return records


def test_key_interval():
    base = [7] * m.SAMPLE_WORDS
    frames = [base[:1] + [index] + base[2:] for index in range(10)]
    keys = [record.key for record in compress_run(frames, 4)]
    assert keys == [True, False, False, False, True, False, False, False, True, False]
    assert all(record.key for record in compress_run(frames, 0))
    assert all(record.key for record in compress_run(frames, 1))


def test_delta_packing_and_key_causes():
    first = list(range(100, 114))
    second = list(first)
    second[2] ^= 0x5
    second[9] ^= 0x30
    everything = [word ^ 1 for word in second]
    records = compress_run([first, second, everything, everything, second, second, second],
                           32, flags={4}, rekey={5}, enable={6})
    assert records[0].key and records[0].words == tuple(first)
    assert records[1].mask == (1 << 2) | (1 << 9) and records[1].words == (0x5, 0x30)
    assert records[2].key
    assert records[3].mask == 0 and records[3].length == 2
    assert records[4].key and records[5].key and records[6] is None


def test_first_record_after_enable_is_key():
    frames = [[index] + [0] * (m.SAMPLE_WORDS - 1) for index in range(4)]
    records = compress_run(frames, 32, enable={1})
    assert records[0].key and records[1] is None and records[2].key and not records[3].key


# Records and merge order

def test_record_layout():
    record = m.Record(0x0000FFFF00000001, 0b101, (0xAAAA, 0xBBBB), 3)
    value = record.to_int()
    assert value & m.TAG_MASK == record.tag & m.TAG_MASK
    assert (value >> 48) & m.FULL_MASK == 0b101
    assert (value >> 62) & 3 == 3
    assert (value >> 64) & 0xFFFFFFFF == 0xAAAA
    assert m.Record.from_words(record.to_words()) == record
    assert record.length == 4


def test_pick_uses_signed_low_bits():
    old = m.Record(0x1FFF, 0, (), 2)
    new = m.Record(0x2001, 0, (), 0)
    assert m.pick([new, old]) == old
    tie = [m.Record(500, 0, (), 3), m.Record(500, 0, (), 1)]
    assert m.pick(tie).channel == 1
    assert not m.behind(0, 0, m.TAG_MASK, 3)
    assert m.behind(m.TAG_MASK, 0, 0, 0)
    assert m.behind(500, 1, 500, 2) and not m.behind(500, 2, 500, 2)


# Packer

def test_records_straddle_rows():
    ring = m.Ring()
    records = [m.Record(tag, (1 << count) - 1, tuple(range(count)), 0)
               for tag, count in ((1, 8), (2, 8), (3, 14))]
    finished = []
    for record in records:
        finished += ring.place(record, {0})
    assert finished == [0, 1]
    assert ring.first_header[0] == 0 and ring.first_header[1] == 4
    assert [(p.row, p.offset) for p in ring.placements] == [(0, 0), (0, 10), (1, 4)]


def test_close_keeps_the_row_open():
    ring = m.Ring()
    first = m.Record(10, 0b11, (1, 2), 1)
    second = m.Record(11, 0, (), 2)
    ring.place(first, {1})
    assert ring.flush({1}) == (0, 4)
    ring.place(second, {1})
    assert ring.flush({1}) == (0, 6)
    rows = [ring.read(0).to_bytes(64, "little")]
    parsed = m.parse_rows(rows, 0, 6)
    assert [record for record, _, _ in parsed] == [first, second]


# Whole block

def test_window_matches_source():
    links, source = channel_links(500, bad=(40, 200))
    commands = [(0, "arm", None), (1200, "trigger", None)]
    model = run_model(links, commands=commands)
    assert model.order_faults == 0
    assert_windows_pass(model, source)
    window = model.windows[0]
    assert not window.ref_incomplete and window.first_row % m.CHECKPOINT_ROWS == 0
    assert window.first_row <= window.requested_row
    registers = window.registers()
    assert registers["WIN_FIRST"] == window.first_row % 512 | window.first_offset << 16


def test_equal_tags_go_to_the_lower_channel():
    rng = random.Random(11)
    links, source = [], {}
    for channel in range(m.CHANNELS):
        sent, samples = m.make_frames(rng, channel, 300, start_tag=1000 - channel)
        links.append(m.link_from_frames(sent, 3 * channel))
        source.update(samples)
    model = run_model(links, commands=[(0, "arm", None), (700, "trigger", None)])
    assert [record.channel for record in model.merged[:8]] == [0, 1, 2, 3] * 2
    assert len({record.tag for record in model.merged[:4]}) == 1
    assert_windows_pass(model, source)


def test_host_memory_and_bursts():
    links, source = channel_links(400)
    settings = m.Settings(chan_enable=0xF, post_rows=20, host_base=0x4000, host_size=16384)
    model = run_model(links, settings, [(0, "arm", None), (1000, "trigger", None)])
    window = model.windows[0]
    assert window.rows < settings.host_size // 64
    from_memory = model.host.read(window.registers()["WIN_HOST"], window.rows)
    assert from_memory == m.window_rows(model, window)
    assert not m.check_window(model, window, from_memory, source)
    for address, length in m.plan_bursts(0x4000, 16384, 16384 - 192, 20):
        assert length <= 15
        assert address // 512 == (address + (length + 1) * 32 - 1) // 512


def test_check_finds_swapped_and_corrupted_rows():
    links, source = channel_links(400)
    model = run_model(links, commands=[(0, "arm", None), (1000, "trigger", None)])
    window = model.windows[0]
    rows = m.window_rows(model, window)
    swapped = list(rows)
    swapped[10], swapped[11] = swapped[11], swapped[10]
    assert m.check_window(model, window, swapped, source)
    corrupted = list(rows)
    corrupted[20] = bytes([corrupted[20][0], corrupted[20][1] ^ 0x40]) + corrupted[20][2:]
    assert m.check_window(model, window, corrupted, source)


def test_late_channel_is_discarded_until_it_catches_up():
    links, source = channel_links(2000, skews=(0, 0, 0, 0))
    sent, late_source = m.make_frames(random.Random(9), 3, 2000)
    late = sent[1240:]
    links[3] = m.link_from_frames(late, skew=5000)
    source = {key: value for key, value in source.items() if key[0] != 3}
    source.update({(3, tag): samples for tag, samples, _ in late[2:]})
    settings = m.Settings(chan_enable=0xF, stall_limit=256, host_base=0, host_size=8192)
    model = run_model(links, settings, [(0, "arm", None), (7000, "trigger", None)])
    assert model.discards[3] > 0 and model.order_faults == 0
    first_merged = next(record for record in model.merged if record.channel == 3)
    assert first_merged.key
    assert_windows_pass(model, source)


def test_relock_rejoins_with_key():
    links, source = channel_links(600, bad=())
    rng = random.Random(4)
    sent, samples = m.make_frames(rng, 2, 600, bad={300, 301, 302, 303})
    links[2] = m.link_from_frames(sent, 16)
    source = {key: value for key, value in source.items() if key[0] != 2}
    source.update(samples)
    model = run_model(links, commands=[(0, "arm", None), (1900, "trigger", None)])
    assert model.counts[2]["lock_loss"] == 1
    assert model.order_faults == 0
    assert_windows_pass(model, source)


def test_link_reset_returns_to_hunt():
    links, source = channel_links(700, bad=())
    links[1] = links[1] + [m.LinkReset(1200, 16)]
    model = run_model(links, commands=[(0, "arm", None), (2000, "trigger", None)])
    assert model.order_faults == 0
    tags = [record.tag for record in model.merged if record.channel == 1]
    assert max(later - earlier for earlier, later in zip(tags, tags[1:])) > 4 * 4
    assert_windows_pass(model, source)


def test_tag_wrap_keeps_order():
    links, source = channel_links(500, start_tag=m.TAG_MASK - 1000)
    model = run_model(links, commands=[(0, "arm", None), (1000, "trigger", None)])
    assert model.order_faults == 0
    assert any(record.tag < 1000 for record in model.merged)
    assert_windows_pass(model, source)


def test_common_pause_removes_no_channel():
    rng = random.Random(6)
    links, source = [], {}
    for channel in range(m.CHANNELS):
        sent, samples = m.make_frames(rng, channel, 300)
        links.append(m.link_from_frames(sent, 4 * channel, gaps={150: 9000}))
        source.update(samples)
    model = run_model(links, commands=[(0, "arm", None), (10200, "trigger", None)])
    assert model.stalls == [0, 0, 0, 0] and model.discards == [0, 0, 0, 0]
    assert_windows_pass(model, source)


def test_dead_link_leaves_by_stall():
    links, source = channel_links(900, bad=())
    links[1] = links[1][:4 * 300]
    model = run_model(links, commands=[(0, "arm", None), (3000, "trigger", None)])
    assert model.stalls[1] == 1
    assert len(model.merged) > 3 * 850
    assert_windows_pass(model, source)


def test_early_trigger_sets_ref_incomplete():
    links, source = channel_links(400)
    model = run_model(links, commands=[(0, "arm", None), (200, "trigger", None)])
    window = model.windows[0]
    assert window.ref_incomplete and window.first_row == 0
    assert_windows_pass(model, source)


def test_far_key_checkpoint_falls_back():
    links, source = [], {}
    rng = random.Random(8)
    for channel in range(m.CHANNELS):
        previous = [rng.getrandbits(32) for _ in range(m.SAMPLE_WORDS)]
        frames = []
        for index in range(260):
            if index:
                previous = [word ^ (0 if word_index == index % 14 else 1)
                            for word_index, word in enumerate(previous)]
            tag = 1000 + 4 * index + channel
            frames.append((tag, tuple(previous), True))
            if index >= 2:
                source[(channel, tag)] = tuple(previous)
        links.append(m.link_from_frames(frames, channel))
    settings = m.Settings(chan_enable=0xF, key_interval=255, pre_rows=200, post_rows=10,
                          host_base=0, host_size=65536)
    model = run_model(links, settings, [(0, "arm", None), (1000, "trigger", None)])
    window = model.windows[0]
    assert window.ref_incomplete
    assert window.trigger_row - window.first_row <= m.CHECKPOINT_REACH
    assert_windows_pass(model, source)


def test_close_command_writes_partial_row():
    links, source = channel_links(400)
    model = run_model(links, commands=[(0, "arm", None), (900, "trigger", None), (950, "close", None)])
    window = model.windows[0]
    assert window.last_row <= window.trigger_row + 16
    assert_windows_pass(model, source)


def test_second_window_reads_past_an_earlier_close():
    links, source = channel_links(900)
    settings = m.Settings(chan_enable=0xF, pre_rows=200, post_rows=10, host_base=0, host_size=65536)
    commands = [(0, "arm", None), (912, "trigger", None), (1400, "arm", None), (1500, "trigger", None)]
    model = run_model(links, settings, commands)
    first, second = model.windows
    assert first.last_words < m.ROW_WORDS
    assert second.first_row <= first.last_row < second.trigger_row
    assert_windows_pass(model, source)


def test_channel_disable_and_enable():
    links, source = channel_links(700)
    commands = [(0, "arm", None), (800, "enable", 0b1011), (1600, "enable", 0xF), (2200, "trigger", None)]
    model = run_model(links, commands=commands)
    assert model.order_faults == 0
    assert_windows_pass(model, source)
    channel_two = [record for record in model.merged if record.channel == 2]
    gap = max(later.tag - earlier.tag for earlier, later in zip(channel_two, channel_two[1:]))
    assert gap > 600


def test_ring_full_holds_the_merge():
    links, source = channel_links(1500)
    settings = m.Settings(chan_enable=0xF, pre_rows=100, post_rows=400, host_base=0, host_size=1024)
    commands = [(0, "arm", None), (1000, "trigger", None)]
    commands += [(cycle, "host_read", None) for cycle in range(1200, 60000, 400)]
    model = run_model(links, settings, commands, reader="manual")
    assert model.full_cycles > 0 and sum(model.discards) == 0
    window = model.windows[0]
    assert not m.check_window(model, window, model.host.received[:window.rows], source)


def test_command_line_run():
    assert m.main(["--seed", "2", "--frames", "300"]) == 0


def main():
    tests = [(name, value) for name, value in list(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
