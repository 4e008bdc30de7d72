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


def true_skews(seed):
    if seed is None:
        return [0] * LANES
    return tsc_model.zero_mean_skews(random.Random(seed), LANES, SKEW_LIMIT / 65536)


def wideband_tones(seed, top, count=60):
    """Off-grid cycle counts over 0.05 to top of the band, random phases."""
    rng = random.Random(1000 + seed)
    tones = []
    while len(tones) < count:
        cycles = rng.uniform(0.05, top) * NYQUIST_COUNT
        if abs(cycles - round(cycles)) >= 0.1:
            tones.append((cycles, 1.0, rng.uniform(0, 2 * math.pi)))
    return tones


def sampled_input(periods, skews, tones):
    """skewed_tones in numpy, scaled so that the run's peak is exactly full scale.

    tones: (cycles per 4080 samples, relative amplitude, phase) entries.
    Returns the input list for run_top and the amplitude of a unit tone in LSB.
    """
    cycles = periods * tsc_model.PERIOD
    instant = (np.arange(cycles)[:, None] * LANES + np.arange(LANES)[None, :]
               + np.array(skews)[None, :] / 65536)
    value = np.zeros(instant.shape)
    for count, amplitude, phase in tones:
        value += amplitude * np.sin(2 * math.pi * count / BANK_SAMPLES * instant + phase)
    scale = tsc_model.SAMPLE_MAX / np.abs(value).max()
    samples = np.round(value * scale).astype(np.int64)
    return [(1, row) for row in samples.tolist()], scale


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
    truth = true_skews(job['seed'])
    inputs, scale = sampled_input(job['periods'], truth, job['tones'])
    start = truth if job['start'] == 'true' else [0] * LANES
    overrides = [(0, k, v) for k, v in enumerate(start)]
    result = tsc_model.run_top(inputs, LANES, overrides, [(0, 1)], job['step'])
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


def make_jobs(seeds):
    seed_list = list(range(1, seeds + 1))
    few = seed_list[:4]
    jobs = []

    # wideband
    for top, table, chosen in ((0.6, 'wideband', seed_list), (0.9, 'wideband to 0.9', few[:3])):
        for seed in chosen:
            starts = ('zero', 'true') if seed == 1 and top == 0.6 else ('zero',)
            for start in starts:
                jobs.append(dict(table=table, label=f'60 tones {seed}', fraction=top,
                                 tones=wideband_tones(seed, top), seed=seed, start=start,
                                 step=12, periods=4000))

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
    'wideband to 0.9': '60 off-grid tones over 0.05 to 0.9 of the band, STEP 12',
    'lower tones': 'Tones prime to 255 below 0.25 of the band, STEP 12',
    'lower tones, smallest stable STEP': 'The same lower tones at their smallest stable STEP',
    'two tones': 'Two tones with whole cycle counts per 4080 samples, STEP 12',
    'two tones off the grid': 'The same two tones moved off the bank grid, STEP 12',
    'commensurate tones': 'Tones with whole cycle counts sharing a factor with 255 (612: 51, 884: 17), STEP 12',
    'above 0.6': 'Tones prime to 255 above 0.6 of the band, STEP 12',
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
        skews = 'zero' if run['seed'] is None else f'seed {run["seed"]}'
        print(f'  {run["label"]:>14s} {run["fraction"]:5.3f} {skews:>6s} {run["start"]:>5s} {run["step"]:4d} '
              f'{run["scale"]:8.1f} {periods:7d} ' + ' '.join(f'{m:6d}' for m in marks)
              + f' {min(tail):6d} .. {max(tail):6d} {run["largest"]:10d}')
    print(f'  settled (largest error over the last quarter) in {len(settled)} runs: '
          f'worst {max(settled)}, median {statistics.median(settled):g}, best {min(settled)}')
    if len(by_input) > 1:
        print('  worst per input: ' + ', '.join(f'{label} {worst}' for label, worst in by_input.items()))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--processes', type=int, default=6, help='worker processes')
    parser.add_argument('--seeds', type=int, default=6, help='true-skew seeds per input')
    parser.add_argument('--tables', nargs='+', choices=list(TITLES), default=list(TITLES),
                        help='tables to run')
    arguments = parser.parse_args()

    started = time.time()
    jobs = [job for job in make_jobs(arguments.seeds) if job['table'] in arguments.tables]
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
    for seed in range(1, arguments.seeds + 1):
        print(f'  seed {seed}: {true_skews(seed)}')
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
