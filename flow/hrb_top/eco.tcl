# hrb_top ECO
