s/ || !lookup_inside;/;/
