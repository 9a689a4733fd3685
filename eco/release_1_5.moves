# Release 1.5 on release 1.4's routed database: the three-outlier lock rule
# and function revision 0x02 of the ID register, in metal only.
#
# lock rule
# The smoother's lock keeps its set rule and its register. A new register,
# u_smoother.streak_before, holds the streak of the forward step before, and
# the lock is held through an outlier while either earlier innovation was in
# range. In the netlist the lock's next state is
#   AO32(OA211(lock, streak, ~direct[11], run), run & done, AO21(lock, streak, in_range))
#   | lock & run & ~done
# and only the AO21's second input changes, from streak to streak | streak_before,
# so no new gate follows the range compare (in_range arrives at 557.7 ps at SS,
# the lock's D input has +178.1 ps in run 19).
#
# Cluster r2c0 (centre 15.6, 108.9 um) is the nearest to the lock register at
# (28.2, 105.8 um), 13.0 um away; r2c1 is 15.0 um away. Every gate of the
# change is taken from it.
#
# streak_before sits on spare_r2c0_flop_0, on the ungated clk_core, with a
# hold mux that loads it only where the work gate is enabled and the smoother
# is in reset or ends a forward step, as the RTL register behind the work gate
# does. The work gate's enable is NAND2(_066468_, _018279_) and the smoother's
# hold term is _069561_ = run & ~done, so
#   select = enable & (reset | done) = AOI21(_066468_, _018279_, _069561_)
# which takes the enable's inputs one gate before the gate's own enable pin.
spare_r2c0_aoi21_0 A1 _066468_
spare_r2c0_aoi21_0 A2 _018279_
spare_r2c0_aoi21_0 B _069561_
spare_r2c0_aoi21_0 Y +eco_streak_before_select
spare_r2c0_mux_inv_0 A eco_streak_before_select
spare_r2c0_mux_inv_0 Y +eco_streak_before_select_n

# next state, inverted: ~(run & streak), so the core reset clears it
# (rebuffer3765 drives the run level of the core reset synchronizer, and
# _052864_ is streak)
spare_r2c0_nand2_0 A @rebuffer3765/Y
spare_r2c0_nand2_0 B _052864_
spare_r2c0_nand2_0 Y +eco_streak_before_next_n

# register: spare_r2c0_flop_0 holds u_smoother.streak_before$_DFFE_PP_
# hold mux: D = select ? next : streak_before, the held value from QN
spare_r2c0_mux_0 A1 eco_streak_before_select
spare_r2c0_mux_0 A2 eco_streak_before_next_n
spare_r2c0_mux_0 B1 eco_streak_before_select_n
spare_r2c0_mux_0 B2 @spare_r2c0_flop_0/QN
spare_r2c0_mux_0 Y +eco_streak_before_d
spare_r2c0_flop_0 D eco_streak_before_d

# lock held through an outlier: streak | streak_before = NAND2(~streak, ~streak_before)
# (_018846_ is the streak register's QN)
spare_r2c0_nand2_1 A _018846_
spare_r2c0_nand2_1 B @spare_r2c0_flop_0/QN
spare_r2c0_nand2_1 Y +eco_lock_hold
_122350_ A2 eco_lock_hold

# ID 0x43525502
# The register port's read data for index 0 comes from two product terms.
# In read_data[0], term B of the AO222 _092226_ is the index-0 decode
# (_020398_ & _020386_); its B1 input goes to the net of a spare tie-low,
# so bit 0 reads 0.
# In read_data[1], the AO221 _092230_ gains the same decode through its C
# input, C | (_020398_ & _020386_), so bit 1 reads 1. Cluster r3c0 (centre
# 15.6, 134.9 um) is the nearest to these gates at (12.2 to 12.7, 142.0 to
# 146.6 um), 7.9 to 12.1 um away. The paths run on cfg_clk (10 ns).
_092226_ B1 @spare_r3c0_tie_0/L
spare_r3c0_and2_0 A _020398_
spare_r3c0_and2_0 B _020386_
spare_r3c0_and2_0 Y +eco_id_index
spare_r3c0_or2_0 A _020425_
spare_r3c0_or2_0 B eco_id_index
spare_r3c0_or2_0 Y +eco_read_bit1
_092230_ C eco_read_bit1
