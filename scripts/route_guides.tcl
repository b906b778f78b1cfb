# Guides of a globally routed database, for scripts/sram_crossings.py

read_db $::env(STAGE_IN)
write_guides $::env(GUIDES)
