import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lenoir_model as model


# LOG2
def test_log2():
    assert model.log2_magnitude(0) == 0
    assert model.log2_magnitude(1) == 0
    assert model.log2_magnitude(3) == 406
    assert model.log2_magnitude(800) == 2469
    assert model.log2_magnitude(1000) == 2551
    assert model.log2_magnitude(40950) == 3921


# SUB-PIXEL FIT
def test_fit_zero_denominator():
    assert model.log2_magnitude(3001) == 2957
    assert model.log2_magnitude(3003) == 2957
    assert model.fit_offset(2957, 2957, 2957) == 0


def test_fit_clamp():
    assert model.fit_offset(2000, 2100, 2100) == 128
    assert model.fit_offset(2100, 2100, 2000) == -128
    assert model.fit_offset(2000, 2100, 2090) == 104


def test_single_dark_pixel():
    pixels = [700] * 40
    pixels[20] = 500
    edges = model.find_edges(pixels, 512)
    assert [(edge.column, edge.position, edge.magnitude, edge.rising) for edge in edges] == [
        (19, 4744, 1000, False), (21, 5496, 1000, True)]

    result = model.pair_edges(edges, 5120)
    assert result.midpoint == 5120
    assert model.profile_word(5, result, True) == (
        5 << 48 | 0xF << 44 | 62 << 32 | 5496 << 16 | 4744)


# ROUNDING AND SATURATION
def test_round_ties_away_from_zero():
    assert model.rnd(1536, 10) == 2
    assert model.rnd(-1536, 10) == -2
    assert model.rnd(-512, 10) == -1
    assert model.rnd(511, 10) == 0


def test_saturation():
    assert model.sat32(2 ** 31) == 2 ** 31 - 1
    assert model.sat32(-2 ** 31 - 5) == -2 ** 31
    assert model.op18(2 ** 24) == 131071
    assert model.op18(-2 ** 24) == -131072


# KALMAN UPDATE
def settings(values):
    registers = model.reset_registers()
    registers.update(values)
    return model.Settings.from_registers(registers)


def test_kalman_step():
    frame = settings({model.DELAY_BASE: 0x1800, model.DELAY_PER_ROW: 0x0123,
                        model.AMP_PER_ROW: 0xFF40, model.AMP_GAIN: 0x4000})
    delay, amplitude = model.kalman_update(0, 2048 << 16, 170, frame)
    assert delay == 55328
    assert amplitude == 133701632
    assert model.drive_values(delay, amplitude) == (865, 2040)


def test_kalman_saturation():
    start = settings({model.AMP_INIT: 0xFFF0, model.CONTROL: 1})
    delay, amplitude = model.kalman_update(0, 0, 200, start)
    assert amplitude == 4293918720

    frame = settings({model.AMP_PER_ROW: 0x0100, model.AMP_GAIN: 0xFFFF})
    delay, amplitude = model.kalman_update(delay, amplitude, 200, frame)
    assert amplitude == 2 ** 32 - 1
    assert model.drive_values(delay, amplitude)[1] == 65535

    frame = settings({model.AMP_PER_ROW: 0x8000, model.TARGET_ROW: 0, model.AMP_GAIN: 0xFFFF})
    delay, amplitude = model.kalman_update(0, 1 << 16, 255, frame)
    assert amplitude == 0


# TRACKER AND LABELER
def test_track_and_label():
    widths = [2048, 2048, 1024, 2048, 2560, 2560, 0, 0, 1024, 1024, 0, 512, 0]
    entries = [(1 << 46 if width else 0) | (0x1000 + width) << 16 | 0x1000 for width in widths]

    result = model.track(entries, 1024, 256)
    assert result.smoothed[:7] == (2048, 1792, 1536, 1920, 2432, 1920, 640)
    assert result.breakoff == 6
    assert result.necks == 1
    assert result.narrowest == 1536

    assert model.label_drops(entries, result.breakoff) == [
        1 << 56 | 8 << 48 | 9 << 40 | 2048 << 16 | 1024,
        2 << 56 | 11 << 48 | 11 << 40 | 512 << 16 | 512]


# MEMORY TEST
def test_memory_test_registers():
    memory = model.MemoryTest()
    memory.write(model.MEMTEST, 0xFFFFFF07)
    assert memory.read(model.MEMTEST) == 0x007
    memory.write(model.MEM_ACCESS, 0x31FF)
    assert memory.read(model.MEM_ACCESS) == 0x1FF
    assert memory.words[model.QUEUE_HIGH][0xFF] is None
    memory.write(model.MEM_DATA2, 0x12345)
    assert memory.read(model.MEM_DATA2) == 0x2345
    assert memory.read(model.MEM_READ_LOW) == 0
    assert memory.read(0x1F) == 0

    # With ENABLE clear, MEM_ACCESS and MEM_DATA0 to MEM_DATA2 keep their values
    memory.write(model.MEMTEST, 0x006)
    memory.write(model.MEM_ACCESS, 0x012)
    memory.write(model.MEM_DATA2, 0x5678)
    assert (memory.read(model.MEMTEST), memory.read(model.MEM_ACCESS), memory.read(model.MEM_DATA2)) == (0x006, 0x1FF, 0x2345)


def test_memory_test_access():
    memory = model.MemoryTest()
    memory.write(model.MEMTEST, 1 | model.BANK_B << 1)
    memory.active = True
    for part, value in enumerate((0x1111, 0x2222, 0x3333)):
        memory.write(model.MEM_DATA0 + part, value)
    memory.write(model.MEM_ACCESS, 0x100 | 7)
    assert memory.words[model.BANK_B][7] == 0x333322221111
    assert memory.words[model.BANK_A][7] is None

    # A test write leaves the read register with the last word read
    memory.write(model.MEM_ACCESS, 7)
    memory.write(model.MEM_DATA0, 0x4444)
    memory.write(model.MEM_ACCESS, 0x100 | 8)
    assert (memory.read(model.MEM_READ_LOW), memory.read(model.MEM_READ_HIGH)) == (0x22221111, 0x3333)

    # A queue macro takes word bits 31:0 and reads zero in MEM_READ_HIGH
    memory.write(model.MEMTEST, 1 | model.QUEUE_HIGH << 1)
    assert memory.active
    memory.write(model.MEM_ACCESS, 0x100 | 7)
    memory.write(model.MEM_ACCESS, 7)
    assert (memory.read(model.MEM_READ_LOW), memory.read(model.MEM_READ_HIGH)) == (0x22224444, 0)

    # SELECT alone moves the read registers to another macro, and clearing ENABLE ends ACTIVE
    memory.write(model.MEMTEST, 1 | model.BANK_B << 1)
    assert memory.read(model.MEM_READ_LOW) == 0x22221111
    memory.write(model.MEMTEST, 0)
    assert not memory.active and memory.read(model.MEM_READ_LOW) == 0


def enable_run(frame_first_cycles, read_cycle=350):
    design = model.LenoirModel(4)
    for cycle in range(400):
        design.step(model.Inputs(valid=10 <= cycle < 300, frame_first=cycle in frame_first_cycles, pixels=(3000,) * 4,
                                 ready=True, reg_go=cycle in (50, read_cycle), reg_we=cycle == 50,
                                 reg_addr=model.MEMTEST, reg_wdata=1))
    return design, design.finish()


def test_enable_closes_pixel_port():
    design, expected = enable_run((10, 200))
    assert design.aborts == [(52, 75)]
    assert design.frame_starts == [10]
    assert expected.reads == [(0xFFFFFFFF, 0x101)]

    for frame_first_cycles, read_cycle in (((10, 60), 350), ((10,), 80)):
        try:
            enable_run(frame_first_cycles, read_cycle)
        except model.UndecidedError:
            continue
        raise AssertionError("an outcome that the ENABLE write's timing leaves open was decided")


def test_march_c_minus():
    import cases

    script = cases.march_c_minus(cases.TestController(select=model.BANK_A)).script()
    accesses = [address for write, address, value in script if write and address == model.MEM_ACCESS]
    reads = [address for write, address, value in script if not write]
    assert (len(accesses), len(reads), len(script)) == (20480, 15360, 48653)

    # Every read finds the word that March C- last wrote there
    memory = model.MemoryTest()
    memory.enable = True
    memory.active = True
    wanted = []
    for background in cases.BACKGROUNDS:
        for macro in cases.MACROS:
            for order, operations in cases.MARCH_C_MINUS:
                for address in range(model.MACRO_WORDS)[::order]:
                    for operation in operations:
                        word = cases.march_word(background, macro, address, int(operation[1]))
                        if operation[0] == "r":
                            wanted += [word & 0xFFFFFFFF] + ([word >> 32] if cases.is_bank(macro) else [])
    seen = []
    for write, address, value in script:
        if write:
            memory.write(address, value)
        else:
            seen.append(memory.read(address))
    assert seen == wanted
    assert cases.march_word("checkerboard", model.BANK_A, 0, 0) == 0x555555555555
    assert cases.march_word("checkerboard", model.QUEUE_LOW, 1, 0) == 0xAAAAAAAA


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} model checks passed")


if __name__ == "__main__":
    main()
