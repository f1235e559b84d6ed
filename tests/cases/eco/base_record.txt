# Checksums of the released layout, written by scripts/base_checksum.py record
# from tests/cases/eco/block.def, the bad cases' small base. make eco refuses a base whose DEF differs.
# kind sha256 bytes file
def e0efe66a250486068cfee50dc5d0bf9e0a054d17011dfe07969bcf5691b282f4 2302 block.def
