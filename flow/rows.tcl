source $::env(FLOORPLAN_PLAN)

# rows stop a halo short of every memory, so no cell or repair buffer lands in front of its pins
# pieces shorter than a TopMetal1 strap pitch go too, since their rails could miss every strap
cut_rows -halo_width_x $plan_halo -halo_width_y $plan_halo -row_min_width 80
