# The tile's registered core reset held inactive: a core reset clears none of the tile's state
s/if (!reset_n)/if (!1'b1)/
s/if (reset_n && checks_armed)/if (1'b1 \&\& checks_armed)/
