# ======================================================================
# virus_counting_stamps.sed : workload traffic with one timestamp base
# ======================================================================
# Every exchange starts from the same base, so the upper timestamp bits
# never change between words.
s/^      return \$urandom;$/      return 32'd100_000;/
