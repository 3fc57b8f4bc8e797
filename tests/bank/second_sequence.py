"""usage: second_sequence.py MODEL_FOLDER OUT_FOLDER"""

import os
import random
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    model_folder, out_folder = sys.argv[1:]
    sys.path.insert(0, model_folder)
    import make_cases as cases

    # the bank_swap case's second stalled sequence alone, under the case's own name, seed and camera

    draw_slots = 16
    seed = 1000 + list(cases.CASES).index("bank_swap")
    rng = random.Random(seed)
    tiles = cases.RandomTiles(seed, 0.4)
    camera = cases.Camera((2.0, 1.0, -6.0), yaw=0.3, pitch=0.05, wlog=11, hlog=10, handle=0x0B5A)
    case = cases.Case("bank_swap", draw_slots, tiles.texel)

    # bank 1 active after a first swap, bank 0 written again as the shadow
    case.program(camera, [65535] * draw_slots)
    case.kept(slot=0, frame_start=1)
    case.drain()
    for address, data in camera.registers():
        case.write(address, data)
    for slot in range(draw_slots):
        case.write(0x200 + 4 * slot, 65535)
    case.read(0x004)

    # tile misses, so that some clusters are culled by depth, as the testbench's reset check needs
    case.disp_ready(60)
    for _ in range(24):
        z = 2 ** rng.uniform(1, 5)
        x = 8 * rng.randrange(1, 1 << (camera.wlog - 3)) + rng.uniform(-0.4, 0.4)
        y = 8 * rng.randrange(1, 1 << (camera.hlog - 3)) + rng.uniform(-0.4, 0.4)
        case.descriptor(camera.at_texel(x, y, z), 0.4 * z / camera.scale, slot=rng.randrange(draw_slots))
    case.disp_ready(100)
    case.drain()

    # the frame start swaps at its handshake, a second commit while the old bank drains locks the new
    # shadow bank, and the next frame start swaps back
    case.commit()
    case.read(0x004)
    case.disp_ready(0)
    for _ in range(561):
        case.kept(slot=3)
    case.kept(slot=4, frame_start=1)
    case.idle(300)
    case.read_lock()
    case.idle(4000)
    case.read_lock()
    case.commit()
    case.read_lock()
    case.disp_ready(100)
    case.drain()
    case.read(0x004)
    case.kept(slot=5, frame_start=1)
    case.drain()
    case.read(0x004)

    case.read_counters()
    case.read_slots(range(8))
    case.read(0x004)

    os.makedirs(out_folder, exist_ok=True)
    records, entries, tiles_used = case.save(out_folder)
    print(f"second_sequence: {case.name}, {records} records, {entries} dispatch entries, {tiles_used} tiles")


main()
