"""Header CRC-16/CCITT."""

POLYNOMIAL = 0x1021
INITIAL = 0xFFFF


def crc16(data):
    value = INITIAL
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            if value & 0x8000:
                value = ((value << 1) ^ POLYNOMIAL) & 0xFFFF
            else:
                value = (value << 1) & 0xFFFF
    return value
