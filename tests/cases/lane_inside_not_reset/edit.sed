s/inside_stage <= '0;/inside_stage <= inside_stage;/
