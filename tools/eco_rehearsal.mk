# ECO REHEARSAL
# Registers that the proof paired under another name, such as a spare
# register that stands for a register of the patched RTL.
# $(1) work folder of the proof, $(2) list to write
eco_register_pairs = python3 tools/eco_register_pairs.py $(1)/paired.json > $(2) && cat $(2)
