LANES = 4
LANE_BLOCKS = 8
WINDOW = 128
BEATS_PER_BLOCK = 16
RELEASE_CYCLES = 6
CLEAR_CYCLES = 160


def block_cost(block, arithmetic):
    return (3 if arithmetic else 2) * block.symbols


def window_bound(result):
    # ideal schedule: the earliest free lane takes each interval, no pipeline latency except the
    # release, a lane keeps at most eight undrained blocks, and block n drains only after block
    # n - 128 has left
    lane_free = [0] * LANES
    lane_drained = [0] * LANES
    lane_history = [[] for _ in range(LANES)]
    output_end = []
    records = sorted(result.interval_records, key=lambda record: record['number'])
    for record in records:
        lane = min(range(LANES), key=lambda index: (lane_free[index], index))
        beats = record['beats']
        start = beats[0] if beats else 0
        time = max(lane_free[lane], start)
        if result.arithmetic and not record['skipped']:
            time += CLEAR_CYCLES
        for n in range(record['first'], record['first'] + record['count']):
            block = result.blocks[n]
            history = lane_history[lane]
            if len(history) >= LANE_BLOCKS:
                time = max(time, history[-LANE_BLOCKS])
            if not record['skipped']:
                time = max(time + block_cost(block, result.arithmetic), block.end_beat)
            drain_start = max(time, lane_drained[lane])
            if n >= WINDOW:
                drain_start = max(drain_start, output_end[n - WINDOW])
            drain_end = drain_start + max(block.written, 1)
            lane_drained[lane] = drain_end
            history.append(drain_end)
            leave = drain_end + RELEASE_CYCLES
            if output_end:
                leave = max(leave, output_end[-1])
            output_end.append(leave + BEATS_PER_BLOCK)
        lane_free[lane] = time
    return output_end[-1] if output_end else 0


def bounds(result, stream_beats):
    lane = (result.busy + LANES - 1) // LANES
    output = BEATS_PER_BLOCK * len(result.blocks)
    window = window_bound(result)
    return {
        'lane': lane,
        'output': output,
        'stream': stream_beats,
        'window': window,
        'bound': max(lane, output, window),
    }
