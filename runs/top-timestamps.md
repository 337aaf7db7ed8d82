# Top-level timestamps at D = 2, 4 and 100

Run: `make -k -j2 TOP_TIMEOUT=3600 build/top/cases/<case>/passed` for the cases
dr8_timestamps_d2, dr8_timestamps_d4 and dr8_timestamps_d100, on the simulation build
(320,000 samples a second, FFT_LOG2_MAX 8) of commit e6bb7cc, two cases side by side
with the full-length run beside them on the shared machine.

Each case is dr8_timestamps with another D. A carrier is switched on at sample 0 of
second 2 in every converter, in subbands 8, 9, 10 and 11, recorded at 16 bits with no
shift. The half_point check takes the median magnitude of output samples 16 to 47 after
the epoch as the steady level and places the half-amplitude crossing by linear
interpolation, in the model and in the recording. At D = 100 a simulated second holds
25 outputs, so those samples run into the next second, which the check now follows
(before, it read them as missing).

The crossings are listed below, with D = 1 from the earlier record of dr8_timestamps.

| Case | D | Path | Crossing, output samples | Packets equal to the model | Verdict |
|---|---|---|---|---|---|
| dr8_timestamps | 1 | bypass | -0.026 to -0.022 | 415 (earlier run) | passes |
| dr8_timestamps_d2 | 2 | half-band | -0.014 to -0.007 | 207, 52,164 slot samples | passes |
| dr8_timestamps_d4 | 4 | CIC and FIR | -0.007 to -0.006 | 103, 25,956 slot samples | passes |
| dr8_timestamps_d100 | 100 | CIC and FIR | -0.001 to +0.001 | 5, 1,260 slot samples | passes |

The model and the recording agree on every sample, so the crossing is the same in both.
Each run was also compared with `--corrupt`, which moves the expected crossing to sample 1
and changes one modelled sample, and failed on half_point and packets as it must.

The cases run outside CI (`make sim-full`). At D = 100 the recorder fills a packet in
0.84 simulated seconds, so only five packets are compared. D = 2,500, where a simulated
second holds one output, was not run.
