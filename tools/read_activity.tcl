# The dump holds the lane's top-level nets only: -nets gives each net's activity to every pin on it.
read_vcd -scope $::env(POWER_SCOPE) -nets $::env(POWER_VCD)
