import argparse
import math
import os
import random
import statistics
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tsc_model

LANES = 16
BANK_SAMPLES = 4080          # 255 positions of 16 lanes
NYQUIST_COUNT = 2040         # cycles per bank at the band edge
SKEW_LIMIT = 2000            # true skews, LSB of 2^-16 sample periods
FULL_SCALE = 16 * tsc_model.SAMPLE_MAX


# STIMULUS

def prime_count(fraction, low, high):
    """The cycle count prime to 255 nearest to fraction of the band, kept in low..high."""
    target = round(fraction * NYQUIST_COUNT)
    for distance in range(NYQUIST_COUNT):
        for count in (target + distance, target - distance):
            if low * NYQUIST_COUNT <= count <= high * NYQUIST_COUNT and math.gcd(count, 255) == 1:
                return count
    raise ValueError(f'no count prime to 255 near {fraction}')


def true_skews(seed, lanes=LANES):
    if seed is None:
        return [0] * lanes
    return tsc_model.zero_mean_skews(random.Random(seed), lanes, SKEW_LIMIT / 65536)


def wideband_tones(seed, top, count=60, lanes=LANES):
    """Off-grid cycle counts per bank (255 vectors) over 0.05 to top of the band, random phases."""
    nyquist = 255 * lanes / 2
    rng = random.Random(1000 + seed)
    tones = []
    while len(tones) < count:
        cycles = rng.uniform(0.05, top) * nyquist
        if abs(cycles - round(cycles)) >= 0.1:
            tones.append((cycles, 1.0, rng.uniform(0, 2 * math.pi)))
    return tones


def sampled_input(periods, skews, tones, lanes=LANES, scale=None):
    """skewed_tones in numpy, scaled so that the run's peak is exactly full scale.

    tones: (cycles per bank of 255 vectors, relative amplitude, phase) entries.
    scale: a given amplitude of a unit tone in LSB in place of the one that puts the peak at full scale.
    Returns the input list for run_top and the amplitude of a unit tone in LSB.
    """
    cycles = periods * tsc_model.PERIOD
    instant = (np.arange(cycles)[:, None] * lanes + np.arange(lanes)[None, :]
               + np.array(skews)[None, :] / 65536)
    value = np.zeros(instant.shape)
    for count, amplitude, phase in tones:
        value += amplitude * np.sin(2 * math.pi * count / (255 * lanes) * instant + phase)
    if scale is None:
        scale = tsc_model.SAMPLE_MAX / np.abs(value).max()
    samples = np.round(value * scale).astype(np.int64)
    if samples.max() > tsc_model.SAMPLE_MAX or samples.min() < tsc_model.SAMPLE_MIN:
        raise ValueError('input beyond full scale')
    return [(1, row) for row in samples.tolist()], scale


# A wideband draw that settled far from its true skews (LANES = 16, phases from E0, unit tone 63.358 LSB,
# which puts the peak over 4,000 periods at 2047), run beside the random draws.
FAR_CASE_SKEWS = [440, 1232, 804, -1184, -815, -813, -526, 1368, -1693, 1577, 431, 278, 461, -1598, 574, -532]
FAR_CASE_SCALE = 63.358
FAR_CASE_TONES = [(float(entry.split('@')[0]), 1.0, float(entry.split('@')[1])) for entry in """
    1036.474530@4.582700  1177.322556@4.588793  200.571066@4.896503  483.889530@5.923143  771.796974@5.427587
    274.802586@4.956391  323.488410@5.105179  944.135052@2.532081  920.566320@6.269367  748.524450@4.549299
    1178.588172@4.020819  421.826100@0.899524  660.557406@4.701717  722.632056@5.812808  809.858580@5.054473
    290.519562@2.082243  166.185132@5.990499  740.174526@2.903361  392.709078@0.927032  723.175104@3.564496
    231.284694@0.600213  250.567386@5.201792  679.486668@4.170307  532.192752@4.911408  225.480588@3.317606
    372.478296@5.920872  418.167258@6.103999  563.501040@4.811421  712.559862@3.648771  111.728862@0.449657
    702.825390@2.931417  1121.412174@4.576993  1142.160198@2.919743  356.415744@1.748371  410.155056@2.861577
    390.664794@2.637403  653.124156@2.803023  282.702588@4.765429  806.306328@0.232772  168.141900@1.152292
    667.421802@4.574128  1222.658088@0.772026  226.406238@4.651532  999.463116@3.547929  595.341156@2.280033
    652.802142@0.560164  1144.554546@0.729844  793.569384@4.351537  463.284000@4.268220  992.821998@4.537499
    644.208744@1.040504  883.442706@4.926863  701.738172@5.181354  666.251556@2.443104  622.444188@5.018259
    962.846646@3.623342  764.227962@3.745811  466.357158@4.988647  160.143162@6.274036  682.381428@0.802761
""".split()]


def image_distance(tones):
    """The pair of tones whose cycle counts per bank sum nearest to a multiple of 255, and how far off."""
    best = None
    for i in range(len(tones)):
        for j in range(i + 1, len(tones)):
            total = tones[i][0] + tones[j][0]
            distance = total - 255 * round(total / 255)
            if best is None or abs(distance) < abs(best[2]):
                best = (i, j, distance)
    return best


def on_image(tones, offset):
    """The tones with one of the nearest image pair moved so that the pair sums offset off the image.

    The second tone of the pair moves, or the first where the second would land within 0.1 of a whole count.
    """
    i, j, distance = image_distance(tones)
    for index in (j, i):
        count, amplitude, phase = tones[index]
        count += offset - distance
        if abs(count - round(count)) >= 0.1:
            moved = list(tones)
            moved[index] = (count, amplitude, phase)
            return moved
    raise ValueError('both tones of the pair would land on the bank grid')


def on_images(tones, pairs, lanes=LANES, top=0.6, skip=False):
    """The tones with `pairs` pairs moved onto each other's images, one pair at a time.

    Among the tones not yet paired, the two whose cycle counts per bank sum nearest to a multiple of 255 form
    the next pair; the later of the two in the list moves by that distance, or the earlier where the later
    would land within 0.1 of a whole count or outside 0.05 to top of the band. A pair where neither can move
    raises, or with skip stays where it is and counts as paired. Returns the tones and the changes as
    (index, old count, new count).
    """
    nyquist = 255 * lanes / 2
    moved = list(tones)
    paired = set()
    changes = []
    for _ in range(pairs):
        best = None
        for i in range(len(moved)):
            for j in range(i + 1, len(moved)):
                if i in paired or j in paired:
                    continue
                total = moved[i][0] + moved[j][0]
                distance = total - 255 * round(total / 255)
                if best is None or abs(distance) < abs(best[2]):
                    best = (i, j, distance)
        if best is None:
            raise ValueError(f'no unpaired tones left for pair {len(changes) + 1}')
        i, j, distance = best
        for index in (j, i):
            count, amplitude, phase = moved[index]
            target = count - distance
            if abs(target - round(target)) >= 0.1 and 0.05 * nyquist <= target <= top * nyquist:
                moved[index] = (target, amplitude, phase)
                changes.append((index, count, target))
                break
        else:
            if not skip:
                raise ValueError(f'neither tone of pair {len(paired) // 2 + 1} can move onto the image')
        paired |= {i, j}
    return moved, changes


def paired_tones(seed, pairs=30, lanes=LANES, top=0.6):
    """2 x pairs equal tones in pairs on each other's images: counts drawn over 0.05 to top of the band, each
    at least 0.1 from a whole count, each with a partner at 255 m - count inside the band, random phases."""
    nyquist = 255 * lanes / 2
    low, high = 0.05 * nyquist, top * nyquist
    rng = random.Random(5000 + seed)
    tones = []
    while len(tones) < 2 * pairs:
        count = rng.uniform(low, high)
        if abs(count - round(count)) < 0.1:
            continue
        partners = [255 * m - count for m in range(1, 2 * lanes)
                    if low <= 255 * m - count <= high]
        if not partners:
            continue
        tones.append((count, 1.0, rng.uniform(0, 2 * math.pi)))
        tones.append((rng.choice(partners), 1.0, rng.uniform(0, 2 * math.pi)))
    return tones


# The far case with three of its tones moved onto images, each paired with the tone named beside it.
FAR_CASE_MOVES = [(748.524450, 748.525470, 1036.474530), (793.569384, 793.593762, 226.406238),
                  (653.124156, 653.271138, 111.728862)]


def far_case_moved(moves):
    tones = list(FAR_CASE_TONES)
    for old, new, partner in moves:
        index = [round(t[0], 6) for t in tones].index(old)
        if abs((new + partner) / 255 - round((new + partner) / 255)) > 1e-9:
            raise ValueError(f'{new} + {partner} is not a multiple of 255')
        tones[index] = (new, 1.0, tones[index][2])
    return tones


def band(count):
    return count / NYQUIST_COUNT


def smallest_stable_step(count):
    """From the loop bound 4 mu < 2 sin(pi/10) for a full-scale tone."""
    w = 2 * math.pi * count / BANK_SAMPLES
    gain = 4 * 255 * (2 / math.pi) * FULL_SCALE * w * math.sin(w) / 2**16
    return max(0, math.ceil(math.log2(gain / (2 * math.sin(math.pi / 10)))))


# ONE RUN

def loop_run(job):
    started = time.time()
    lanes = job.get('lanes', LANES)
    truth = job['truth'] if 'truth' in job else true_skews(job['seed'], lanes)
    inputs, scale = sampled_input(job['periods'], truth, job['tones'], lanes, job.get('scale'))
    start = truth if job['start'] == 'true' else [0] * lanes
    overrides = [(0, k, v) for k, v in enumerate(start)]
    result = tsc_model.run_top(inputs, lanes, overrides, [(0, 1)], job['step'])
    if result['updates'][-1] != job['periods'] - 3:
        raise RuntimeError(f'{job["label"]}: {result["updates"][-1]} updates in {job["periods"]} periods')
    errors = [max(abs(s - t) for s, t in zip(record, truth)) for record in result['skews']]
    largest = max(max(abs(s) for s in record) for record in result['skews'])
    return dict(job, errors=errors, largest=largest, scale=scale, seconds=time.time() - started)


def indexed_run(item):
    index, job = item
    return index, loop_run(job)


# JOBS

def single(table, count, seed, start, step, periods):
    return dict(table=table, label=f'{count}', fraction=band(count), tones=[(count, 1.0, 0.4)],
                seed=seed, start=start, step=step, periods=periods)


def make_jobs(seeds, draws, draws_8):
    seed_list = list(range(1, seeds + 1))
    few = seed_list[:4]
    jobs = []

    # wideband draws, each with tones and true skews of its own seed
    for top, table, lanes, chosen in ((0.6, 'wideband', 16, draws),
                                      (0.6, 'wideband, LANES 8', 8, draws_8),
                                      (0.9, 'wideband to 0.9', 16, few[:3])):
        for seed in chosen:
            starts = ('zero', 'true') if seed == 1 and table == 'wideband' else ('zero',)
            for start in starts:
                jobs.append(dict(table=table, label=f'60 tones {seed}', fraction=top, lanes=lanes,
                                 tones=wideband_tones(seed, top, lanes=lanes), seed=seed, start=start,
                                 step=12, periods=4000))
    if 1 in draws:
        jobs.append(dict(table='wideband', label='far case', fraction=0.6, tones=FAR_CASE_TONES,
                         truth=FAR_CASE_SKEWS, scale=FAR_CASE_SCALE, seed='given', start='zero',
                         step=12, periods=4000))

    # pairs of tones on each other's interleaving image
    pairs = [(185, (0, 0.001, 0.002, 0.005, 0.01, 0.02, 0.05))] + [(seed, (0,)) for seed in range(1, 13)]
    for seed, offsets in pairs:
        for offset in offsets:
            jobs.append(dict(table='image pairs', label=f'60 tones {seed} {offset:+g}', fraction=0.6,
                             tones=on_image(wideband_tones(seed, 0.6), offset), seed=seed, start='zero',
                             step=12, periods=4000))
    for seed in range(1, 13):
        jobs.append(dict(table='image pairs', label=f'LANES 8, 60 tones {seed} +0', fraction=0.6, lanes=8,
                         tones=on_image(wideband_tones(seed, 0.6, lanes=8), 0), seed=seed, start='zero',
                         step=12, periods=4000))
    for offset in (0, 0.05):
        jobs.append(dict(table='image pairs', label=f'400.3+364.7 {offset:+g}', fraction=band(400.3),
                         tones=[(400.3, 1.0, 0.3), (364.7 + offset, 1.0, 1.1)], seed=1, start='zero',
                         step=12, periods=4000))

    # several pairs on images: the far case, the first wideband draws and draws made of pairs
    far = dict(table='several pairs', fraction=0.6, truth=FAR_CASE_SKEWS, seed='given', start='zero',
               step=12, periods=4000)
    for count, scale in ((1, FAR_CASE_SCALE), (2, FAR_CASE_SCALE), (3, FAR_CASE_SCALE), (3, None)):
        jobs.append(dict(far, label=f'far {count} moved' + (' fs' if scale is None else ''),
                         tones=far_case_moved(FAR_CASE_MOVES[:count]), scale=scale))
    jobs.append(dict(far, label='far 30 pairs fs', tones=on_images(FAR_CASE_TONES, 30)[0], scale=None))
    for lanes in (16, 8):
        for pairs in (2, 3, 30):
            for seed in range(1, 13):
                tones, changes = on_images(wideband_tones(seed, 0.6, lanes=lanes), pairs, lanes, skip=pairs == 30)
                label = f'L{lanes} {seed} {pairs} pairs' + (f' ({len(changes)} moved)' if len(changes) < pairs else '')
                jobs.append(dict(table='several pairs', label=label, fraction=0.6, lanes=lanes, tones=tones,
                                 seed=seed, start='zero', step=12, periods=4000))
        for seed in range(1, 5):
            jobs.append(dict(table='several pairs', label=f'L{lanes} paired {seed}', fraction=0.6, lanes=lanes,
                             tones=paired_tones(seed, lanes=lanes), seed=seed, start='zero', step=12,
                             periods=4000))

    # tones prime to 255 within the fitted band
    for fraction in np.linspace(0.25, 0.6, 10):
        count = prime_count(fraction, 0.25, 0.6)
        for seed in seed_list:
            jobs.append(single('tones', count, seed, 'zero', 12, 1600))
        jobs.append(single('tones', count, 1, 'true', 12, 1600))
        for seed in few:
            jobs.append(single('tones, smallest stable STEP', count, seed, 'zero',
                               smallest_stable_step(count), 800))

    # lower tones
    for fraction in (0.02, 0.03, 0.04, 0.05, 0.08, 0.12, 0.16, 0.2):
        count = prime_count(fraction, 0.01, 0.25)
        for seed in seed_list:
            jobs.append(single('lower tones', count, seed, 'zero', 12, 1600))
        jobs.append(single('lower tones', count, 1, 'true', 12, 1600))
        for seed in few:
            jobs.append(single('lower tones, smallest stable STEP', count, seed, 'zero',
                               smallest_stable_step(count), 1200))

    # two tones, on the bank grid and off it
    for counts, table, chosen in (((557, 769), 'two tones', [None] + seed_list),
                                  ((557.4, 769.6), 'two tones off the grid', [None] + few[:3])):
        label = '+'.join(f'{c:g}' for c in counts)
        tones = [(counts[0], 1.0, 0.3), (counts[1], 1.0, 1.1)]
        for seed in chosen:
            starts = ('zero', 'true') if seed == 1 else ('zero',)
            for start in starts:
                jobs.append(dict(table=table, label=label, fraction=band(max(counts)), tones=tones,
                                 seed=seed, start=start, step=12, periods=4000))

    # tones that share a factor with 255
    for count in (612, 884):
        for seed in [None] + few[:2]:
            jobs.append(single('commensurate tones', count, seed, 'zero', 12, 1600))

    # above the fitted band
    for fraction in (0.65, 0.7, 0.75, 0.8, 0.85, 0.9, 0.93, 0.97):
        count = prime_count(fraction, 0.6, 1.0)
        for seed in [None] + few[:2]:
            jobs.append(single('above 0.6', count, seed, 'zero', 12, 1600))
        jobs.append(single('above 0.6', count, 1, 'true', 12, 1600))
    return jobs


# REPORT

TITLES = {
    'tones': 'Tones prime to 255 over 0.25 to 0.6 of the band, STEP 12',
    'tones, smallest stable STEP': 'The same tones at their smallest stable STEP',
    'wideband': '60 off-grid tones over 0.05 to 0.6 of the band, STEP 12',
    'wideband, LANES 8': ('LANES = 8: 60 off-grid tones (cycles per 2040 samples) over 0.05 to 0.6 of the band, '
                          'STEP 12'),
    'wideband to 0.9': '60 off-grid tones over 0.05 to 0.9 of the band, STEP 12',
    'lower tones': 'Tones prime to 255 below 0.25 of the band, STEP 12',
    'lower tones, smallest stable STEP': 'The same lower tones at their smallest stable STEP',
    'two tones': 'Two tones with whole cycle counts per 4080 samples, STEP 12',
    'two tones off the grid': 'The same two tones moved off the bank grid, STEP 12',
    'commensurate tones': 'Tones with whole cycle counts sharing a factor with 255 (612: 51, 884: 17), STEP 12',
    'above 0.6': 'Tones prime to 255 above 0.6 of the band, STEP 12',
    'several pairs': ('Several pairs of tones on each other\'s images: the far case with given tones moved (at its own '
                      'unit tone, or fs: scaled to peak 2047), draws 1 to 12 with 2, 3 or 30 pairs moved one pair at '
                      'a time, and draws of 30 pairs, STEP 12'),
    'image pairs': ('Wideband draws with the nearest pair of tones moved to sum the given offset off a multiple of '
                    '255 cycles per bank, and two tones on each other\'s image, STEP 12'),
}


def print_table(table, results):
    print(TITLES[table])
    print('worst channel |skew - true skew| in LSB at the given period, and its range over the last quarter')
    print(f'  {"input":>14s} {"band":>5s} {"skews":>6s} {"start":>5s} {"STEP":>4s} {"tone LSB":>8s} '
          f'{"periods":>7s} {"0":>6s} {"P/4":>6s} {"P/2":>6s} {"3P/4":>6s} {"P":>6s} '
          f'{"last quarter":>15s} {"max |skew|":>10s}')
    settled = []
    by_input = {}
    for run in results:
        errors = run['errors']
        periods = run['periods']
        marks = [errors[min(periods - 1, periods * i // 4)] for i in range(5)]
        tail = errors[periods - periods // 4:]
        settled.append(max(tail))
        by_input[run['label']] = max(by_input.get(run['label'], 0), max(tail))
        skews = ('zero' if run['seed'] is None else run['seed'] if isinstance(run['seed'], str)
                 else f'seed {run["seed"]}')
        print(f'  {run["label"]:>14s} {run["fraction"]:5.3f} {skews:>6s} {run["start"]:>5s} {run["step"]:4d} '
              f'{run["scale"]:8.1f} {periods:7d} ' + ' '.join(f'{m:6d}' for m in marks)
              + f' {min(tail):6d} .. {max(tail):6d} {run["largest"]:10d}')
    print(f'  settled (largest error over the last quarter) in {len(settled)} runs: '
          f'worst {max(settled)}, median {statistics.median(settled):g}, best {min(settled)}')
    if table.startswith('wideband'):
        # draws from zero by seed
        drawn = sorted((run for run in results if run['start'] == 'zero' and isinstance(run['seed'], int)),
                       key=lambda run: run['seed'])
        tails = [max(run['errors'][run['periods'] - run['periods'] // 4:]) for run in drawn]
        if tails:
            print(f'  draws from zero: {len(tails)}, worst {max(tails)}, median {statistics.median(tails):g}, '
                  f'over 1,000 LSB in {sum(t > 1000 for t in tails)}')
            marks = sorted(set(list(range(10, len(tails) + 1, 10)) + [len(tails)]))
            print('  worst of the first N draws: ' + ', '.join(f'{n}: {max(tails[:n])}' for n in marks))
    elif len(by_input) > 1:
        print('  worst per input: ' + ', '.join(f'{label} {worst}' for label, worst in by_input.items()))
    print()


def draw_range(text):
    first, _, last = text.rpartition('-')
    first = int(first) if first else 1
    if text == '0':
        return range(1, 1)
    if not 1 <= first <= int(last):
        raise argparse.ArgumentTypeError(f'bad draw range {text}')
    return range(first, int(last) + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--processes', type=int, default=6, help='worker processes')
    parser.add_argument('--seeds', type=int, default=6, help='true-skew seeds per input')
    parser.add_argument('--draws', type=draw_range, default='1-600',
                        help='wideband draws (tones and true skews) at LANES 16: N for 1 to N, F-N, or 0 for none. '
                             'The far case and the start at the true skews come with draw 1')
    parser.add_argument('--draws-8', type=draw_range, default='1-100', help='wideband draws at LANES 8, as --draws')
    parser.add_argument('--tables', nargs='+', choices=list(TITLES), default=list(TITLES),
                        help='tables to run')
    arguments = parser.parse_args()

    started = time.time()
    jobs = make_jobs(arguments.seeds, arguments.draws, arguments.draws_8)
    jobs = [job for job in jobs if job['table'] in arguments.tables]
    # longest runs first to keep the workers busy to the end
    order = sorted(range(len(jobs)), key=lambda i: -jobs[i]['periods'] * (1 + len(jobs[i]['tones']) / 20))
    results = [None] * len(jobs)
    with Pool(arguments.processes) as pool:
        for done, (index, result) in enumerate(
                pool.imap_unordered(indexed_run, [(i, jobs[i]) for i in order]), 1):
            results[index] = result
            print(f'{done}/{len(jobs)} {result["table"]} {result["label"]} {result["seconds"]:.0f} s',
                  file=sys.stderr, flush=True)

    print(f'true skews within +-{SKEW_LIMIT} LSB with zero mean, full-scale input (peak {tsc_model.SAMPLE_MAX}); '
          f'tone LSB is the amplitude of one tone')
    # the true skews of the runs made
    drawn = sorted({(job.get('lanes', LANES), job['seed']) for job in jobs if isinstance(job['seed'], int)},
                   key=lambda key: (-key[0], key[1]))
    for lanes, seed in drawn:
        print(f'  seed {seed}' + ('' if lanes == LANES else f', LANES {lanes}') + f': {true_skews(seed, lanes)}')
    if any(job['seed'] == 'given' for job in jobs):
        print(f'  far case: {FAR_CASE_SKEWS}')
    print()
    for table in TITLES:
        chosen = [r for r in results if r['table'] == table]
        if chosen:
            print_table(table, chosen)
    print(f'{len(jobs)} runs, {sum(r["seconds"] for r in results):.0f} s of run time, '
          f'{time.time() - started:.0f} s wall')
    return 0


if __name__ == '__main__':
    sys.exit(main())
